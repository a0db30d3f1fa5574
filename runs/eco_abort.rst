Second ECO: aborts, stream errors and core resets
=================================================

Three faults of the top's RTL lost superblocks or events against the
interface specification (Alignment, errors and aborts, Registers and
Resets), and the tile's pin script found the M5 straps with the M6 strap
pitch. The RTL faults are mended by a second ECO on release 1.3's ECO'd
top (the plan's "ECO: aborts and reset events" section), the pin script in
place.

Causes and fixes
----------------

* Reference first beat after an abort. ``ime_seq`` raises ``ref_flush`` one
  ``clk`` edge after the abort's edge, and ``ime_ref_in`` cleared its head
  and skid register at that edge, also of a beat that the port took at it.
  The source receiver keeps a first beat taken at that edge, so the two
  streams parted and the superblock was taken as if seeking. The flush now
  opens the head to the port: a beat taken at the flush's edge becomes the
  head, and older beats are dropped.
* Kept source first beat. ``src_abort`` (a reference error or the command)
  reaches ``ime_src_in`` one edge after the edge at which the source
  receiver kept its erroring first beat, and its restart cleared
  ``pending``. The receiver now registers ``kept`` for such a beat and
  takes no restart from an abort at the next edge.
* Events across a core reset. The core reset cleared the four event toggles
  before ``ime_csr`` sampled a flip, the receivers acted on nothing during
  the reset, the reset cleared ``last_tag`` between the count and the load
  of ``LAST_TAG``, and ``src_error`` and its ``aborted`` crossed one cycle
  apart. The toggles and ``last_tag`` are now cleared by the AXI4-Lite reset
  alone (``record_rst_n``), the receivers act on every change, and a source
  error or a completion that the units register at the reset's first edge,
  when the ports are already closed, is not sent.
* Pin script. ``flow/ime_tile/pins.tcl`` now takes ``PDN_M5_PITCH``.

Tests
-----

The bench's new checks (``tb/README.rst``) run at the end of
``+test=error_src``, ``+test=error_ref`` and ``+test=reset_core``. Run
eco2-bench: the simulator, the bench and RTL of ``build/ime_eco2/src``,
once with release 1.3's RTL (``build/ime_eco/src/rtl``) in its place.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's RTL
     - Mended RTL
   * - ``+test=error_src`` with ``abort_edge``
     - BENCH FAIL, 14 errors, exit 1
     - BENCH PASS
   * - ``+test=error_ref`` with ``error_pair``
     - BENCH FAIL, 5 errors, exit 1
     - BENCH PASS
   * - ``+test=reset_core`` with ``reset_event``
     - BENCH FAIL, 9 errors, exit 1
     - BENCH PASS
   * - the nine other runs of the list
     - BENCH PASS
     - BENCH PASS

Lines of the failing runs::

   ERROR: abort_edge: command, reference first beat at w + 2, source first beat at w + 3:
     superblock 4 (tag 1) was not walked, 0 of its 219 results of region 0 seen
   ERROR: error_pair: source cut after 133 beats and reference after 1,061, both first
     beats at one edge: superblock 28 (tag 3) was not walked, 0 of its 219 results of region 0 seen
   ERROR: reset_event: core reset 0 cycles after the result with res_tlast, taken at a
     ctl_clk edge: DONE_COUNT reads 1 and LAST_TAG 9, expected 2 and 1

The floorplan check's new item ``pin-straps`` judges every tile pin against
the supply straps on its layer. With ``PDN_STRAP_PITCH=5.4`` (M6 straps at
5.4 um, M5 at 2.7 um), the tile's floorplan through its grid was built twice
in the flow's variant folders, with the old script and with the mended one,
and checked with ``scripts/check_floorplan.tcl``::

   old:     FAIL pin-straps: 373 of 401 pin shapes clear of the supply straps' tracks on
            their layers, not ref_pixels[3] on M5 at x 4.176 to 4.2 um, strap 4.212 to 4.332 um
   mended:  pass pin-straps: 401 of 401 pin shapes clear of the supply straps' tracks on their layers

On the released tile it passes, and the rebuilt tile's netlist and DEF equal
release 1.3's (``ime_tile.v`` ``76c40ce5b083e130``, ``ime_tile.def``
``919ccf0fc2984a47``). The item covers the tile only: at the top, whose pin
script does not keep clear of the M5 straps, 110 of 1,225 pin shapes lie
within a spacing of an M5 strap's track, which the router and the DRC deck
accept.

ECO run eco2-1
--------------

``make eco2`` on 6 threads. Synthesis of the twice patched RTL gave 30,273
cells and 10,549 registers (the first ECO's: 30,212). The cone compare
found 2 new registers and 37 changed endpoints, with 133 logic cells in
their cones. The edit created 135 cells, moved 37 endpoints, removed 81
cells and hung ``record_rst_n`` on ``clknet_leaf_111_clk`` and
``u_src_in.kept`` on ``clknet_leaf_135_clk``, both ungated; the two flops
joined chain 179 after ``wait_rst_n``. It created 135 nets and changed the
pins of 114. The router routed 249 nets and ended with 0 violations. Timing
in the flow's view before the repair was -719.7 ps setup and -309.4 ps hold
on the new cells at their synthesized sizes, and +12.0 ps and +9.1 ps after
it. The whole stage took under two minutes and its DEF and netlist
(``4df67433e147b6a9``, ``2f0444c959b07474``) came out the same in two
builds. ``make equivalence-eco2`` proved the netlist equal to the twice
patched RTL (EQUIVALENT, 12 s).

The first try hung ``u_src_in.kept`` on ``clknet_leaf_0__13231_``, a leaf
of the source receiver's tile 6 capture gate: the edit looked only at the
net's own driver, a buffer below the gate. It now walks back to the root.
The first ECO's choices do not change, and its DEF and netlist stay
release 1.3's.

Sign-off
--------

Run signoff-eco2-1: ``signoff run signoff/ime_tile.toml -j 6 --record``,
then ``signoff run signoff/ime_eco2.toml -j 8 --record``, on the build of
run eco2-1. The tile's run took 14 minutes and recorded the same figures as
release 1.3's; the second ECO's top took 86 minutes, beside CI::

   SIGNOFF PASS ime_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       7 of 7 items passed, 257 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  bench        16 of 16 items passed, 2707 s
   PASS  mutants      2 of 2 items passed, 4852 s
   PASS  drc          3 of 3 items passed, 5176 s
   PASS  goals        6 of 6 items passed, 0 s

The ``frozen`` check found 0 changes of ports, pins, pin order, outline,
placement and clock tree beyond the ``except`` names (81 placement changes,
the removed cones, and 2 clock-tree changes, the new registers). Its
figures against the goals: 180 cells added (the patch's 135 and 45 repair
buffers; at most 270), 81 removed (81), 0 moved (0), 0 start cells resized,
488 nets rerouted (at most 498). Coverage of the twice patched RTL is
99.64% of lines and 99.67% of branches. The mutants are caught as on the
first ECO's top, 27 of 30 and 17 of 20 control, with the same survivors (9,
16, 26, 94, 104 and 106; ``runs/mutants.rst`` and the README). The drop is
1.399% (VSS) and the power with tiles and bank macros 165.77 mW at TT, as
before. The DRC deck ran on the sign-off sample of 288 of 1,440 windows,
and LVS is clean. ``signoff/ime.toml`` and ``signoff/ime_eco.toml`` judge
layouts that this tree rebuilds byte for byte, and were not run again.

The project's own checks on the second ECO's top, each run by hand on the
same build: ``make flat-timing slvt-share clock-gating``, ``make
scan-flush-top`` (200 of 200 chains, 54,561 flops), ``make reset-four-state
reset-four-state-netlist`` on the twice patched sources (7 of 7 cases, RTL
and netlist), and ``make stuck-at-tile stuck-at-flat stuck-at-self-check
stuck-at-replay-tile stuck-at-replay-flat`` on 6 threads. Run power-eco2-1
ran ``make power-ratios ir-maps ir-slow POWER_TOP=ime_eco2`` on a rebuild of
the same layouts (the DEF and netlist hashes above): idle 3.42% and half rate
52.56% of 155.84 mW at TT; drop at 1.25 times full load 1.943% (VSS) and
1.803% (VDD) at TT, 1.827% at SS, 1.942% and 1.826% with the tiles flat in
the top's grid, each as on the first ECO's top. The maps are
``doc/images/ir_ime_eco2_VSS.png`` and ``_VDD``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.3 (ECO'd top)
     - Second ECO
   * - top setup / hold slack, every mode and corner (sign-off ``slack``)
     - 0 / 0 ps
     - +16.2 / +7.1 ps
     - +13.0 / +7.2 ps
   * - flat ``func`` SS setup / hold, FF hold (``make flat-timing``)
     - 0 ps
     - +12.85 / +8.66, +6.20 ps
     - +12.84 / +8.66, +6.21 ps
   * - SLVT share, flat; flops behind clock gates
     - at most 25%; at least 92%
     - 9.92%; 99.57%
     - 9.95%; 99.57%
   * - flat stuck-at test coverage, random / after the top-off
     - at least 95% / 98%
     - 98.24% / 99.19% (1,939 top-off patterns)
     - 98.23% / 99.19% (1,924 top-off patterns, 17.949 ms)
   * - top's own logic, test coverage after the top-off; TC' flat / top
     -
     - 98.27%; 98.24% / 93.56%
     - 98.28%; 98.24% / 93.58%
   * - replay and injections, tile and flat
     - every bit, 37 of 37
     - pass
     - pass (1,155,571 bits compared in the flat replay)
   * - reset simulation, RTL and netlist
     - every case
     - 7 of 7
     - 7 of 7

The top's setup slack falls 3.1 ps on the same path as release 1.3's worst,
``ref_data[233]`` into ``u_ref_in.skid_data[233]``. The data path and the
capture clock are unchanged in the reports. Sign-off refers the port's
input delay to the latest register's clock arrival, and that moved from
561.8 ps (``u_plane.g_minimum[59]``) to 564.9 ps
(``u_merge.slice_sum[32]``, below ``u_merge.u_first_gate``). The cause on
that branch was not traced further. Flat timing, which links the tiles'
netlists, does not see it (+12.84 against +12.85 ps).

What failed or went unchecked
-----------------------------

* A probe of the bench found a case that the mend leaves as before: a
  reference first beat held in the skid register behind a stalled walk,
  when a source first-marker error or the abort command acts, is flushed
  before the engine reaches it. No ``ref_error`` is set, and the superblock
  is lost although the source receiver kept its first beat. The
  specification assigns that beat to the aborted superblocks (it was taken
  before the abort's edge, and a beat is judged only when the engine
  reaches it), so no test of the run list expects otherwise.
* The new checks run at 8 source rows only.
* The top's crosstalk after the ECO is not analysed.
