Static drop at the slow corner's power
======================================

The sign-off check and ``make ir-maps`` take the drop at the typical corner's
power (TT, 0.7 V, 25 C), and the plan's "Power grid" section expected the
slow corner (SS, 0.63 V, 100 C) to draw about 11% more current. Run
ir-slow-1 measures it. ``make ir-slow`` solves the grid of the tile, of the
ECO'd top and of both levels in one grid, at TT and at SS, each at 1.25
times full-load power, and holds each level to its share of 0.63 V: 0.375%
for the tile, 2.625% for the top and 3% together.

Method
------

Each level has a power run and a grid run of ``scripts/ir_slow.tcl`` in
OpenROAD. The power run extracts the routed DEF with the platform's rules,
reads the corner's cell Liberty and the level's SDC for its drivers and
loads, annotates the full-load window of the sign-off power check (the
``activity/activity.tcl`` of a ``make ir-maps`` run), prints
``report_power`` and writes every instance's power. The activity is the same
at both corners. The top counts each tile at the tile's own power at the same
corner, and the bank macros at their Liberty power, which has a typical view
only. The grid run loads every instance at 1.25 times its power with
``analyze_power_grid``, with the corner's supply (the solver draws P / V), so
the drop is solved at 1.25 times full load and not scaled. The layer
resistances are the platform's (``setRC.tcl`` times each layer's width), as
in sign-off. The tile is fed at its M6 pins and the top at the 720 bump
points of each net in ``signoff/ime.power.toml``.

For both levels together, ``scripts/ir_slow.py flatten`` writes the top's DEF
with each of the eight tile instances replaced by the tile's 38,388 cells
and its VDD and VSS wiring, mirrored for the south row, and the signal nets
left out. That grid (580,880 instances) is solved with the top's cells at
the top's power and each tile's cells at the tile's power. The top's wires
reach the tile's M6 straps through the top's own V6 vias, so the top's drop
at each tile and the tile's own drop add as the wiring gives them, with no
assumption on how a tile's current enters the top's grid. The sum of the two
levels' worst drops, which the plan adds, is printed beside it.

Three things had to be worked around on the way:

* The solver adds the timer's own instance power to the power that the
  script sets. With the Liberty read in the same run, the tile read 3.42 mV
  in place of 1.90 mV (1.25 + 1 times the load), so the grid run reads no
  Liberty.
* With the clock-to-output arcs of the bank macros' and the tile's views,
  6,980 annotated pins of the top read back with no activity, and the power
  run failed (``FAIL 6980 connected pins have no annotated activity``). The
  power run reads copies of those two views with the arcs made
  combinational.
* A clock defined by the SDC overrides the counted toggles of every gated
  branch, which put the tile at 15.012 mW in place of 14.892 mW. The clocks
  are deleted after the SDC is read.

Reproducing the release
-----------------------

At TT the run gives the released figures, which ``scripts/ir_maps.py``
scales by 1.25 from the sign-off check of run release-5::

  ir slow: full-load power at TT: 14.892 mW with 0 tiles
  ir slow: full-load power at TT: 165.758 mW with 8 tiles
  TT     tile                 VSS     1.878     0.268      0.298    0.375  FILLER_120_580 (32.43, 33.48)
  TT     top                  VSS    12.240     1.749      1.943    2.625  u_plane.g_rows8.lo_word[126]$_DFF_P_ (229.55, 125.28)

.. list-table::
   :header-rows: 1

   * - At 1.25 times full load, TT
     - release-5 (sign-off, scaled)
     - ir-slow-1 (solved at 1.25 times)
   * - tile VDD / VSS
     - 1.880 / 1.877 mV
     - 1.880 / 1.878 mV
   * - top VDD / VSS
     - 11.356 / 12.241 mV
     - 11.355 / 12.240 mV
   * - top's own cells / top with its tiles, full load
     - 46.626 / 165.762 mW
     - 46.626 / 165.758 mW

The top's total differs by the tile's power, which sign-off takes as 14.892
mW from ``signoff/ime.power.toml`` and this run as 14.8916 mW from the tile's
own run.

Result
------

``make ir-slow`` passes at both corners::

  SS     top                  VSS    11.510     1.827      1.827    2.625  u_plane.g_rows8.lo_word[126]$_DFF_P_ (229.55, 125.28)
  SS     together             VSS    11.505     1.826      1.826    3.000  u_plane.g_rows8.lo_word[126]$_DFF_P_ (229.55, 125.28)
  SS     flat, tiles' cells   VSS     6.010     0.954      0.954           u_tile_1/FILLER_120_580 (159.34, 271.35)
  ir slow: PASS, every level within its share of 0.63 V at TT, SS

.. list-table::
   :header-rows: 1

   * - At 1.25 times full load
     - TT VDD
     - TT VSS
     - SS VDD
     - SS VSS
     - Limit
   * - tile
     - 1.880 mV, 0.269% (0.298%)
     - 1.878 mV, 0.268% (0.298%)
     - 1.657 mV, 0.263%
     - 1.644 mV, 0.261%
     - 0.375%
   * - top
     - 11.355 mV, 1.622% (1.802%)
     - 12.240 mV, 1.749% (1.943%)
     - 10.570 mV, 1.678%
     - 11.510 mV, 1.827%
     - 2.625%
   * - together, worst anywhere (flat grid)
     - 11.325 mV, 1.618% (1.798%)
     - 12.235 mV, 1.748% (1.942%)
     - 10.545 mV, 1.674%
     - 11.505 mV, 1.826%
     - 3%
   * - together, worst in the tiles (flat grid)
     - 6.302 mV, 0.900% (1.000%)
     - 6.641 mV, 0.949% (1.054%)
     - 5.712 mV, 0.907%
     - 6.010 mV, 0.954%
     -
   * - tile + top, worst drops added
     - 13.235 mV, 1.891% (2.101%)
     - 14.118 mV, 2.017% (2.241%)
     - 12.227 mV, 1.941%
     - 13.154 mV, 2.088%
     -

Percentages are of the corner's supply, 0.70 V at TT and 0.63 V at SS, and
those in parentheses of 0.63 V, against which the shares are held.

The slow corner draws less current, not more. Full-load power falls from
165.76 to 138.95 mW at the top and from 14.89 to 12.29 mW in the tile, so
the current falls from 236.8 to 220.6 mA (7%) and in the tile from 21.3 to
19.5 mA (8%). In the tile, internal and switching power fall to 0.84 and
0.77 times, and leakage, 7.5 times higher at 100 C, is still 1.4% of the
power. The plan's 1.1 mW of leakage at the typical corner was mostly
the bank macros' (1.03 mW), whose view has no slow corner. Against 0.63 V
the slow corner's drop at the top is so 0.12% lower than the typical one
(1.827% against 1.943% on VSS).

The worst point of the block stays in the top's spine at both corners, and
the flat grid moves it by at most 0.03 mV. In the flat grid the tiles'
worst cells see 4.7 to 6.3 mV on VDD at TT, while the top's own run, in
which each tile is one instance on its M6 pins, reads 3.3 to 8.2 mV at the
tiles. Adding the worst drops of both levels, as the plan does, overstates
the block's drop by about 1.9 mV at TT.

The runs took 42 minutes on 4 threads: per corner 1 minute for the tile's
power, 25 seconds for its grid, 2.3 minutes for the top's power, 6.8 for its
grid and 11.5 for the flat grid (6.3 GB). The bad inputs were seen to fail:
a limit of 1.5% for the top (exit 1, ``FAIL, over the share on top VDD at
TT, ...``), a voltage ``0.69x1`` in the tile's file (exit 2, ``not a
number``), a missing ``grid.tsv`` of an unfinished run (exit 2), the tile's
power table on the top's layout (exit 2, ``37210 instances of the power
table are not in the layout``), a missing activity file (exit 2) and a tile
cell turned to orientation E for the flat layout (exit 2, ``is rotated``).

Left out
--------

* The bank macros count at their typical-only Liberty power at both
  corners, 9.92 mW, which is above the specification's estimate of 7.44 mW
  for IR. Their leakage at 100 C is not modelled.
* Every tile draws the power of the tile bench's single tile, as in
  sign-off. The top's activity comes from the top's bench.
* The grid's resistances are the platform's one set for every corner. If
  the metal's resistance rose as copper's does (about 29% from 25 to 100 C),
  every SS drop would rise by that factor, to about 2.36% of 0.63 V for the
  top and together (estimate, not solved).
* The runs of this record read the activity of the release 1.3 sign-off run
  on the same layouts. ``make ir-slow`` reads that of ``make ir-maps``.
* Current density is not checked.
