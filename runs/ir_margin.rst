Margin on the top's IR drop
===========================

Release 1.0 dropped 2.594% of 0.63 V at 1.25 times full load in the top
against its share of 2.625%, a margin of 0.031%. The power-grid section of
the plan now aims at 2.36% for the top, a tenth of the share in hand. Straps
along the bank macros' halos take the routed top to 1.946%.

Cause
-----

The voltage and current files of run release-2 (``build/power/ime/ir/ir`` of
that build) were read as follows. The check's own drop script, with the
check's layout database and cell powers, wrote the grid's resistors
(``write_pg_spice`` in place of the analysis, which then stopped with an
error before the sources and loads). The node voltages were then solved with
every cell pin held at the check's own pin voltage, which reproduces the
check's pin voltages within 1 uV and its segment currents. From the worst
pin the path was followed up to a bump, at each node along the segment that
brings the most current in, and the drop of each segment was summed by
layer.

The worst VDD pin, at (278.64, 106.65) um (``load_slew22298``, and the
filler beside it in the check's list), is in the last cell row below the lo
macro of bank 2 (``u_plane.g_bank[2].u_lo``), whose halo begins at
y = 107.04 um. The regular M6 straps lie at y = 98.25 um and 109.05 um, and
the second falls in the halo, so the grid step leaves it out and the M5
strap at x = 276.24 um ends 8.4 um north of its last M6 crossing. Along
that stub M5 collects up to 0.27 mA from the cells on both sides::

  M5      Node_M5_276240_106650  ->  Node_M5_276240_98253    6.429 mV, up to 0.266 mA, 16 segments
  M6      Node_M6_276240_98253   ->  Node_M6_273240_98253    1.246 mV, up to 0.315 mA
  M9      Node_M9_266806_91566   ->  Node_M9_266350_80300    1.712 mV, up to 1.044 mA, 11 segments

The M6 crossing is 3.0 um from an M7 strap, and the bump that the path
reaches, centred at (261.4, 73.5) um, is 37 um away. The worst VSS pin, at
(279.45, 106.38) um, has the same cause (5.83 mV along its M5 stub). The
second hot place was the channel of bank 2, where the rails run 4.6 um from
the lo macro's halo to the first M5 strap (11.5 mV on VDD at (288.17,
109.89) um, 3.8 mV of it in M2).

The cells in the 20 x 11 um below the stub draw 916 uW at full load, 1.31
mA, or 6.0 uA/um2 (7.3 uA/um2 over the 10 x 5.5 um window at the pin). About
40% of that power is in cells whose fan-out ends at the plane's
read-modify-write registers (``u_plane.g_rows8``: the bank read data, its
multiplexers and the strip adders), 15 to 25% at the running minima
(``u_plane.g_minimum[29]`` to ``[34]``) and about 10% at
``u_merge.merge_out``. By class:

.. list-table::
   :header-rows: 1

   * - Cells in x 268.6 to 288.6, y 96.7 to 107.7 um
     - Count
     - Power
   * - synthesized logic (multiplexers, adders, compares)
     - 403
     - 319 uW (35%)
   * - repair buffers, mostly select lines with 30 to 60 loads
     - 131
     - 235 uW (26%)
   * - clock buffers (one BUFx16f at 34 uW)
     - 19
     - 118 uW (13%)
   * - flops of ``u_merge.merge_out``
     - 32
     - 103 uW (11%)
   * - other flops, hold buffers and clock gates
     - 164
     - 140 uW (15%)

The drop along the worst path, by layer, in mV at full load:

.. list-table::
   :header-rows: 1

   * - Part
     - release-2 VDD
     - release-2 VSS
     - ir-margin-2 VDD
     - ir-margin-2 VSS
   * - rails (M1, M2, V1)
     - 1.00
     - 0.82
     - 0.96
     - 0.91
   * - via stacks V2 to V4
     - 1.37
     - 1.06
     - 0.71
     - 0.86
   * - M5
     - 6.43
     - 5.83
     - 2.17
     - 1.89
   * - V5 and M6
     - 1.47
     - 1.51
     - 2.31
     - 1.99
   * - V6 and M7
     - 0.37
     - 1.99
     - 0.80
     - 0.65
   * - V7, M8, V8 and M9
     - 2.43
     - 1.31
     - 2.87
     - 3.05
   * - total
     - 13.08
     - 12.53
     - 9.81
     - 9.36

Fix
---

The plan's regular pitches hold for cells between two straps of each layer,
so the grid now adds straps where the regular straps stop at a bank halo
(``flow/ime/pdn.tcl``): a VDD and VSS pair of M6 straps 0.2 um below the
bank row's south halo, and a pair of M5 straps 0.2 um outside the west and
the east halo of every bank macro. The bump feed points do not change, and
``make check-power-sources`` prints ``1440 points match the grid``.

In the first form of the script (run ir-margin-1) the grid step dropped one
strap of the pair at both halos of the hi macros of banks 0 and 2, where it
overlapped a regular strap of the other net, and those four edges kept a
5.4 um rail stub on one net. The script also gave the pairs' offsets as
their left edges, where the grid step reads a strap's centre. An added pair
now moves outwards by a strap step until it is a step clear of the regular
straps (a gap of 0.092 um was seen to be dropped), and every one of the 16
edges has both nets within 0.65 um (run ir-margin-2).

The variants were first judged on the release-2 layout itself, with its
signal wires removed, its grid built again and the check's drop script run
on it (2.5 minutes for both nets). The placement is then that of the
release, so the figures show the grid alone:

.. list-table::
   :header-rows: 1

   * - Grid on the release-2 placement
     - VDD
     - VSS
   * - release-2 grid
     - 13.08 mV
     - 12.53 mV
   * - M5 pairs beside the macros only
     - 12.95 mV
     - 11.79 mV
   * - M6 pair along the south halo only
     - 10.08 mV
     - 10.62 mV
   * - both, first form (ir-margin-1)
     - 8.97 mV
     - 8.65 mV
   * - both, pairs cleared (the grid now)
     - 8.98 mV
     - 8.75 mV

The M6 pair removes the stubs below the bank row, and the M5 pairs then take
the channel of bank 2 from 10.6 to under 9 mV. An M6 pair along the north
halo was not added, because the cells there draw 0.23 uA/um2 against 2.4
uA/um2 below the bank row, and that band reads 2.3 mV.

Sign-off runs
-------------

The flow was first run on the release commit (run ir-margin-0) and gave the
same routed DEF as release-2. The top was then routed with the M6 pair alone
(ir-margin-1a, routed only), with the first form of the script
(ir-margin-1, ``build/snap_v1``) and with the grid now (ir-margin-2,
``build/snap_v2``, which the committed scripts rebuild exactly). On
ir-margin-2::

  signoff run signoff/ime.toml --only power,ir -j 4 --out build/power_try/ime_v2 -D workload=full -D final=build/snap_v2
  PASS  power        4 of 4 items passed, 294 s
  PASS  ir           2 of 2 items passed, 796 s
  pass drop/VDD: 1.4013 % (at most 2.1), 9.81 mV at clkbuf_leaf_1__13316_ (245.268, 126.09)
  pass drop/VSS: 1.337 % (at most 2.1), 9.36 mV at clkbuf_1_0_0_clk (234.306, 135)
  ir maps: ime VDD: 281297 pins, full load 9.809 mV, at 1.25 x 12.261 mV = 1.946% of 0.63 V, within the limit of 2.625%
  ir maps: ime VSS: 281297 pins, full load 9.359 mV, at 1.25 x 11.699 mV = 1.857% of 0.63 V, within the limit of 2.625%

On ir-margin-1 the same run read 9.82 mV on VDD and 9.65 mV on VSS.
``signoff run signoff/ime.toml --only grid,routing -j 2`` passed both groups
on each of the two (0 shorts, 0 opens, 0 router-rule violations, every
supply shape connected). The flow's own figures come from the global route
log and the final report:

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD
     - VSS
     - At 1.25 x, share of 0.63 V
     - Overflow (tracks)
     - Router violations
     - Setup, hold (ps)
   * - ir-margin-0 (release-2)
     - 167.6 mW
     - 13.08 mV
     - 12.53 mV
     - 2.594%
     - 550
     - 0
     - +8.1, +8.6
   * - ir-margin-1a (M6 pair)
     -
     -
     -
     -
     - 630
     - 0
     - +7.4, +10.0
   * - ir-margin-1 (first form)
     - 167.5 mW
     - 9.82 mV
     - 9.65 mV
     - 1.948%
     - 627
     - 0
     - +25.3, +3.3
   * - ir-margin-2 (the grid now)
     - 167.7 mW
     - 9.81 mV
     - 9.36 mV
     - 1.946%
     - 654
     - 0
     - +10.4, +9.2

Every overflow is against the adjusted capacity, at most two tracks on any
gcell edge, and every such edge still has free tracks. The most congested
area of the global route stayed at 112 to 113%. With the new grid the
overflow rose by 77 to 104 tracks, most of it on M2, M4 and M6, and the M6
pair alone gave as much as both, so the spread between these runs is about
the scatter between placements.

The new worst VDD cell lies between regular straps in the gap between bank
pairs 1 and 2, where the buffers of one gated clock (``clkbuf_*__13316_``)
and repair buffers draw 7.3 uA/um2 over a 10.8 um square. Its path runs
4.6 um along M5 (2.2 mV), 3.0 um along M6 to an M7 strap (2.0 mV) and 24 um
along M8 to a bump (2.5 mV). No pin of either net is above 11.89 mV any
more, where release-2 had 112 on VDD and 78 on VSS. The tiles read 2.7 to
6.9 mV and the bank macros 1.6 mV, as before. Together with the tile's
0.288% (release-2) the block is at 2.23% of 0.63 V against the aim of 2.7%.

On the current flow
-------------------

Run merge-1 routed the top with the straps on the flow of run hold-3
(``runs/hold_buffers.rst``), which repairs hold only on the routed layout
and counts each tile at its current 14.892 mW. On its routed views::

  signoff run signoff/ime.toml --only power,ir -j 4 --out build/power_try/ime_merge -D workload=full -D final=build/snap_merge
  PASS  power        4 of 4 items passed, 304 s
  PASS  ir           2 of 2 items passed, 782 s
  pass total: 165.8 mW on the run test=full, mode func, corner TT
  pass drop/VDD: 1.2979 % (at most 2.1), 9.09 mV at clkbuf_0__13315_ (235.062, 101.79)
  pass drop/VSS: 1.399 % (at most 2.1), 9.79 mV at u_plane.g_rows8.lo_word[126]$_DFF_P_ (229.554, 125.28)

At 1.25 times full load that is 1.804% and 1.943% of 0.63 V, within the aim
of 2.36%. Of the 165.8 mW, 129.1 mW is the tiles and bank macros, 36.7 mW
the top's own cells and 1.1 mW of that leakage (typical corner). The
release run repeats these figures on its own build (``runs/release.rst``).

``make check-floorplan`` now checks that every west, east and south halo
edge of a bank macro has a strap of each net within 1.5 um. It passed on
merge-1 (48 of 48 edges) and failed on release 1.0's routed DEF::

  check_floorplan: FAIL bank-straps: 8 of 48 bank halo edges with a strap of their net within 1.5 um, no VDD M5 strap within 1.5 um of the east halo of u_plane.g_bank\[0\].u_hi.u_macro

What was not checked
--------------------

* Only the check's power, ir, grid, routing and drc ran on the new top.
  LVS, sign-off timing and the other checks did not, and timing rests on the
  flow's final report. The drc check passed on ir-margin-2 (3 of 3 items,
  3,205 s), on the sign-off sample of 288 of the 1,440 windows, so not
  every added strap was judged by the deck.
* The tile was not run again. Its 0.288% is that of release-2, and its grid
  did not change.
* ``doc/images`` still holds the maps of run release-1. The maps of this run
  were written to ``build/runs/maps_v2`` only, and the README still gives
  the release's figures.
* The bank macros count at their typical-only Liberty power, so the drops
  are estimates, as before. Current density is not judged.
* The hold-buffer work on the main line is not in these runs.
* The scripts that solved the grid for the per-layer figures were run from
  the build folder and are not part of the repository.
