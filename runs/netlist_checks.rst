SLVT and clock-gating shares of the routed netlists
===================================================

Two targets of the specification are counted on the routed views, because
sign-off does not measure them: at most 25% SLVT cells in each level, and at
least 92% of all flops behind clock gates, counted flat over both levels.
``make slvt-share`` reads each level's DEF, and ``make clock-gating`` links
the top's routed netlist over the tile's in its eight instances. Both ran on
the saved top-7 layout (``build/snap_top7``, older top RTL, stock clock
tree) with the routed tile in ``build/ime_tile/final``, by ``make
slvt-share clock-gating CHECK_TOP_DIR=build/snap_top7``.

SLVT share
----------

A cell counts as SLVT when its name ends in ``_SL``. Fill, decap and tap
cells (LEF class ``CORE SPACER`` and ``CORE WELLTAP``) are placed for the
layout alone and carry no Vt choice of synthesis or repair, and the
specification's cell counts are of placed logic. The limit is therefore held
against logic cells, and the share with these cells is shown beside it.
Macros and tile instances are not standard cells and are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - SLVT
     - Share
     - With fill, decap and taps
   * - ``ime_tile``
     - 20,905
     - 1,234
     - 5.90%
     - 5.13% of 39,978
   * - ``ime`` (top-7)
     - 78,597
     - 21,576
     - **27.45%**
     - 21.21% of 322,434
   * - flat, top and eight tiles
     - 245,837
     - 31,448
     - 12.79%
     - 13.20% of 642,258

The top-7 layout is over the limit. At placement it had 23.3% SLVT, and the
clock tree and the repairs after it added mostly SLVT buffers: 15,167 of the
21,576 SLVT cells of the routed top are buffers. The tile is far under the
limit. The check exits 1 on the top-7 DEF::

  slvt_share: FAIL ime: SLVT is 27.45% of the logic cells, over the specification's 25.0%

To see it fail on a level that otherwise passes, a copy of the tile's DEF
with every ``_R`` cell renamed ``_SL`` gave 78.06% and exit 1. A copy cut off
inside its component section ended with ``FAIL ime_tile: _25065_ is a
INVxp33_ASAP, which no LEF describes``, and a run without a DEF named ends
with ``FAIL SLVT_DEFS is not set``.

Clock-gating share
------------------

Each flop's clock pin is traced back through buffers, inverters and clock
gates (Liberty ``clock_gating_integrated_cell``, the ASAP7 ``ICGx*`` cells)
to a clock port. A flop counts as gated when a clock gate lies on that path.
Every tile instance counts its own flops, so the tile's 5,502 count eight
times. Because every tile flop sits behind the top's gate of its tile, the
flat share says little about the tile, and the share behind a gate of the
flop's own level is reported too. A trace that meets any other cell, or
ends without a port, fails the check.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Behind a gate
     - Share
     - Behind a gate of their own level
   * - top
     - 9,788
     - 9,592
     - 98.00%
     - 98.00%
   * - tile, eight instances
     - 44,016
     - 44,016
     - 100.00%
     - 99.47%
   * - flat
     - 53,804
     - 53,608
     - **99.64%**
     - 99.20%

The flops are 102 on ``ctl_clk`` and the rest on ``clk``. The eight bank
macros are left out of the count, and all eight are behind gates. The 196
ungated top flops are counters, state, valid bits and reset registers of the
control units, most of them in ``u_result`` (56), ``u_seq`` (44),
``u_src_in`` (32) and ``u_csr`` (17). Inside each tile, 29 flops sit behind
the top's tile gate only: the 25 bits of ``u_readout.min_data`` and four
pipeline valid bits. ``build/netlist_checks/top7/clock_gating/ungated.txt``
lists them. The check passes on top-7.

To see it fail, copies of both netlists were made with every clock gate of
the tile and the top's eight tile gates replaced by buffers. The flat share
fell to 17.83% and the check exited 1::

  clock_gating: FAIL 17.83% of the flops are behind clock gates, under the specification's 92.0%

With only the tile's gates replaced, the flat share stayed at 99.64% and the
check passed, while the tile's own-level share read 0.00%. The limit is read
flat, as the specification counts it, so a tile without gates of its own is
seen only in the own-level column.

Run release-1
-------------

Both checks ran in run release-1 (``runs/release.rst``) on the routed
levels built from a clean checkout of commit 8429750, and both passed::

  slvt_share: level          logic      SLVT   share   with fill      SLVT   share
  slvt_share: ime_tile       20247      1830   9.04%       39676      3241   8.17%
  slvt_share: ime            46963      3450   7.35%      280306      7169   2.56%
  slvt_share: ime flat      208939     18090   8.66%      597714     33097   5.54%
  slvt_share: PASS, every level at most 25.0% SLVT
  clock_gating: top                             10513    10280   97.78%      10280   97.78%
  clock_gating: tile, 8 instances               44016    44016  100.00%      43784   99.47%
  clock_gating: flat                            54529    54296   99.57%      54064   99.15%
  clock_gating: PASS, 99.57% of the flops behind clock gates (limit 92.0%)

The 233 flops of the top without a gate lie in the result unit (91), the
sequencer (44), the source input (33), the control registers, the reset
distribution and the toggles of the crossings. The list is written to
``build/netlist_checks/clock_gating/ungated.txt``.

Not checked
-----------

* The SLVT count trusts the cell name's suffix for the Vt. A cell whose
  name gives none fails the check rather than being guessed.
* The gating check does not judge whether a gate's enable ever closes. That
  is a question for the idle and half-rate power runs.
