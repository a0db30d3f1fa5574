Static IR drop
==============

The specification allows 3% of static drop on each rail at 1.25 times
full-load power, shared out as 0.375% in the tile and 2.625% in the top. The
limits files check 0.3% and 2.1% at full-load power, which is the same share,
because static drop is linear in the load current. The drop comes from
signoff's ``ir`` check, run with its power check on the full-load window
(``-D workload=full``, the second of two back-to-back superblocks). Power and
drop are taken at the check's default corner, TT (0.7 V, 25 C), and the check
gives its percentages of 0.7 V. ``scripts/ir_maps.py`` scales each pin's drop
by 1.25, gives it as a share of the specified 0.63 V supply and draws a map
of each rail. The drop at the slow corner's power is solved in run ir-slow-1
(``runs/ir_slow.rst``, ``make ir-slow``): the slow corner draws 7% less
current, and its worst drop is 1.827% of 0.63 V.

You repeat the runs and the maps with ``make ir-maps``, which writes
``build/power/LEVEL/ir`` and ``doc/images/ir_LEVEL_NET.png``.

Tile
----

The tile is fed over its ten M6 pin shapes of each net. Its first whole
sign-off run, on the tile with M5 straps at 5.4 um, dropped 0.380% on VDD
against the 0.3% limit. The same check in run tile-ir-old
(``build/power/ime_tile/ir_old_tile``, windowed full load, 14.82 mW) read::

  fail drop/VDD: 0.37843 % (at most 0.3), 2.65 mV at clkbuf_2_0__f__05506_ (14.904, 31.05)
  fail drop/VSS: 0.376 % (at most 0.3), 2.63 mV at clkbuf_2_0__f__05506_ (14.904, 31.32)

The map showed the drop spread over the cell rows, highest at the clock
buffers, with no slope towards the pins, so the rails between the M5 straps
carried most of it. The tile was routed again with the M5 straps at 2.7 um,
half the M6 pitch. Run tile-ir (``build/power/ime_tile/ir``, 14.69 mW) on
that tile passes::

  pass drop/VDD: 0.231 % (at most 0.3), 1.62 mV at clkbuf_leaf_3__05503_ (54.108, 14.85)
  pass drop/VSS: 0.23257 % (at most 0.3), 1.63 mV at clkbuf_leaf_0__05506_ (13.23, 15.12)

.. list-table::
   :header-rows: 1

   * - Tile
     - M5 pitch
     - Full load, worst rail
     - At 1.25 x, share of 0.63 V
     - Limit
   * - tile-ir-old
     - 5.4 um
     - 2.65 mV, 0.378%
     - 3.31 mV, 0.526%
     - 0.375%
   * - tile-ir
     - 2.7 um
     - 1.63 mV, 0.233%
     - 2.04 mV, 0.323%
     - 0.375%


Top
---

The top is fed at the bumps. The grid step writes three feed points for each
bump, along the M9 strap of the bump's own net under its 16 um pad, and
``signoff/ime.power.toml`` holds them unchanged. This is the top's first IR
run on its grid. On the saved top-7 (``-D final=build/snap_top7``, run
top7-ir) the power check passed and the drop check stopped at the first
point of each net::

  error drop/VDD: power.sources: ['M9', 8.6, 17.5] lies on no wire of VDD
  error drop/VSS: power.sources: ['M9', 16.6, 67.5] lies on no wire of VSS

The routed DEF has the VSS strap of each bump column centred 4.8 um left of
the bump and the VDD strap 3.2 um right of it (x = 7.8 and 15.8 um in the
first column), while the grid script places the VDD points 4 um left and the
VSS points 4 um right. Every point so lies on the edge of the other net's
strap. The M9 straps also stop at y = 17.9 and 25.9 um at the south end and
269.5 and 277.5 um at the north end, where the M8 straps end, so the outer
points of the first and last bump rows lie beyond them. Both faults are in
``flow/ime/pdn.tcl``, which was not changed here.

After this run the working copy of the testbench gained a check that
``src_tready`` stays low in the first cycle of ``src_tvalid``, which top-7's
netlist fails, so the later runs use the routed top from ``build/ime/final``
of top-10 (copied to ``build/power/top10``). Its grid comes from the same
script. With the committed points, run top10-ir ends with the same two
errors. For run top10-ir-centred, a scratch configuration in
``build/power/scratch`` (not committed) moved each point onto the centre of
its own net's strap under the same pad and into the strap's length, which
leaves 85 points a net. The top then drew 177.9 mW at full load, of which
117.5 mW are the eight tiles counted at the tile's own 14.69 mW and 17.5 mW
the bank macros (their Liberty power plus the estimate in
``signoff/ime.power.toml``). It fails by about three times the limit::

  fail drop/VDD: 6.1141 % (at most 2.1), 42.8 mV at load_slew77160 (266.436, 106.11)
  fail drop/VSS: 5.7217 % (at most 2.1), 40.1 mV at load_slew76564 (266.274, 106.38)

.. list-table::
   :header-rows: 1

   * - Run
     - Feed points
     - Full load, worst rail
     - At 1.25 x, share of 0.63 V
     - Limit
   * - top7-ir, top10-ir
     - as the grid step writes them
     - no result, points on no wire
     -
     - 2.625%
   * - top10-ir-centred
     - on the strap centres, by hand
     - 42.8 mV, 6.11%
     - 53.5 mV, 8.49%
     - 2.625%


The map shows the drop rising from the north and south edges towards the
middle of the spine, highest between the second and third bank pairs and
just south of them (x = 230 to 290 um, y = 95 to 175 um), and 19 to 40 mV at
the tiles' supply pins. The check lists each tile and bank macro as one pin
at its centre, so their outlines stay blank in the map, which came from run
top10-ir-centred and is not kept. The M8 and M9 straps are 1.6
um wide at a 50 um pitch, one strap of each net under a row or column of
bumps, and the check counts M9 at 0.4 ohm a square, so a strap between two
bumps of its net 100 um apart is about 60 squares long. The runs do not show
which layer carries the drop. The thin M8 and M9 straps and the 10.8 um
pitch of M5 to M7 in the spine are the first places to look. The drop also
rests on two estimates: every tile draws the full-load power of ``u_tile_0``,
and the bank macros draw the specification's estimate on top of their
Liberty power.

Notes
-----

* The pending row ``ime:ir`` turned the top's errors into OPEN; the top's
  drop has failed or not run in every run here.
* ``make check-power-sources`` runs the grid script again on the top's
  floorplan and compares the points with ``signoff/ime.power.toml``. With
  ``POWER_BUMP_PITCH=40.0`` on the command line it failed (``the grid now
  gives other points than signoff/ime.power.toml``, exit 2); as committed it
  prints ``180 points match the grid``. It does not show that the points lie
  on the straps.
* ``scripts/ir_maps.py`` failed as it should on three bad inputs: a folder
  without the CSV files (exit 2, ``missing ...VDD.voltage.csv``), a CSV with
  ``0.69x1`` in a voltage column (exit 2, ``not a number``) and run
  tile-ir-old (exit 1, ``over the limit on VDD, VSS``).
* Current density is not checked. ASAP7's LEF has no limits for it.

Top with the grid step's feed points (R9)
-----------------------------------------

The grid step first wrote each bump's points beside its own net's strap, so
signoff's drop check could not run on them. It now writes three points where
the bump's M9 and M8 straps of its own net cross under the pad, and
``make check-power-sources`` holds the committed points to the grid. Run
top13-ir (``signoff run signoff/ime.toml --only power,ir -D
final=build/snap_top13``, full-load window, 182.1 mW) is the IR run on the
top's first routed grid that finding R9 asks for::

  fail drop/VDD: 5.5629 % (at most 2.1), 38.9 mV at u_tile_5 (179.568, 38.253)
  fail drop/VSS: 5.5237 % (at most 2.1), 38.7 mV at u_tile_0 (63.45, 263.763)

At 1.25 times full load that is about 6.95% of 0.7 V, or 7.7% of 0.63 V,
against 2.625%. The worst points are the tiles' supply pins, where the
tiles' 117.5 mW enter the top's grid through M7 straps of 0.544 um at a
10.8 um pitch, so the straps over the tile rows are the next change to the
grid. The drop is an estimate, because the bank macros' power is the
specification's estimate.

Run release-1
-------------

``make ir-maps`` in run release-1 (``runs/release.rst``) read the routed
layouts of commit 8429750, built from a clean checkout: the tile with M5 and
M6 straps at 2.7 um and the top with the mesh of the plan's "Power grid"
section and 24 feed points a bump. Both levels pass::

  ir maps: ime_tile VDD: 39676 pins, full load 1.367 mV, at 1.25 x 1.709 mV = 0.271% of 0.63 V, within the limit of 0.375%
  ir maps: ime_tile VSS: 39676 pins, full load 1.452 mV, at 1.25 x 1.815 mV = 0.288% of 0.63 V, within the limit of 0.375%
  ir maps: ime VDD: 280322 pins, full load 13.075 mV, at 1.25 x 16.344 mV = 2.594% of 0.63 V, within the limit of 2.625%
  ir maps: ime VSS: 280322 pins, full load 12.527 mV, at 1.25 x 15.659 mV = 2.486% of 0.63 V, within the limit of 2.625%

.. list-table::
   :header-rows: 1

   * - Level
     - Worst rail, full load
     - At 1.25 x, share of 0.63 V
     - Limit
   * - tile
     - VSS 1.452 mV, 0.207% of 0.7 V
     - 0.288%
     - 0.375%
   * - top
     - VDD 13.075 mV, 1.868% of 0.7 V
     - 2.594%
     - 2.625%
   * - together
     -
     - 2.882%
     - 3%

The top's worst point lies in the spine at (278.6, 106.7) um, 0.031% of
0.63 V inside its share. The figures
are estimates, because the bank macros count at their typical-only Liberty
power (9.96 mW, above the specification's 7.44 mW).

Run release-3
-------------

Release 1.1 adds straps along the bank macros' halos to the top's grid
(``runs/ir_margin.rst``). ``make ir-maps`` in run release-3 read the routed
layouts of commit f6a4bda, built from a clean checkout::

  ir maps: ime_tile VDD: 38388 pins, full load 1.504 mV, at 1.25 x 1.880 mV = 0.298% of 0.63 V, within the limit of 0.375%
  ir maps: ime_tile VSS: 38388 pins, full load 1.502 mV, at 1.25 x 1.877 mV = 0.298% of 0.63 V, within the limit of 0.375%
  ir maps: ime VDD: 273524 pins, full load 9.085 mV, at 1.25 x 11.356 mV = 1.803% of 0.63 V, within the limit of 2.625%
  ir maps: ime VSS: 273524 pins, full load 9.793 mV, at 1.25 x 12.241 mV = 1.943% of 0.63 V, within the limit of 2.625%

The block is at 2.241% together against 3% (aims: tile 0.3375%, top 2.36%,
2.7% together). The top's worst VDD pin is a clock buffer at (235.06,
101.79) um and its worst VSS pin a row-word register of the plane at
(229.55, 125.28) um, both in the spine between the second and third bank
pairs. The bank macros count at 9.92 mW of Liberty power, so the figures
are estimates. The maps in ``doc/images`` are those of this run.

.. image:: ../doc/images/ir_ime_VSS.png
   :width: 480

.. image:: ../doc/images/ir_ime_tile_VDD.png
   :width: 480

