Power of the three workloads
============================

Power comes from signoff's ``power`` check on each level's routed netlist
with extracted parasitics, at the check's default corner, TT (0.7 V, 25 C).
The activity is a zero-delay simulation of that netlist under one testbench
run, so glitches are left out. The run is chosen by the variable
``workload`` in ``signoff/ime.power.toml`` and ``signoff/ime_tile.power.toml``
(``-D workload=full``, ``half`` or ``idle``), and activity is counted only
between the two figures that the run prints:

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window
   * - full
     - ``+test=full``
     - ``full_start_ns`` to ``full_end_ns``, the second of two back-to-back
       superblocks (12,479 ns)
   * - half
     - ``+test=half``
     - ``half_start_ns`` to ``half_end_ns``, a superblock, an idle gap as
       long and another superblock (38,345 ns)
   * - idle
     - ``+test=idle``
     - ``idle_start_ns`` to ``idle_end_ns``, 4,000 cycles with the clocks
       running and nothing sent (2,960 ns)

The tile is tested where it stands, through the top's testbench, and its
activity is that of ``u_tile_0``. All eight tiles are counted at that one
copy's power.

``make power-ratios`` runs the three workloads at each level into
``build/power/LEVEL/WORKLOAD`` and then ``scripts/power_ratios.py``.

How the block's figure is added up
----------------------------------

At the top, the tiles and bank macros are macros of the layout. The top's
``power/instances.tsv`` lists each tile at 0 W and each bank macro at its
Liberty power, and the check then adds ``power.macro_mw`` to each copy.
``macro_power_mw`` holds all of that, so ``power_mw - macro_power_mw`` is the
power of the top's own standard cells. The script checks this against the
sum of the non-macro rows of ``instances.tsv`` (within 0.1%). The block's
standard-cell power of a workload is the top's own cells plus eight times the
tile run's ``power_mw`` on the same workload. The tile has no macro. The bank
macros are left out of the ratios, as the targets ask.

Results
-------

Runs tile-full, tile-half and tile-idle used the tile routed with M5 straps
at 2.7 um (DEF sha256 ``8b97e1fd...``), and top10-full, top10-half and
top10-idle the routed top-10 (``build/ime/final``, copied to
``build/power/top10``, DEF sha256 ``e855143f...``). The testbench was the
working copy of the time, with uncommitted edits to ``tb/ime_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Tile (mW)
     - Top's own cells (mW)
     - Block cells (mW)
     - Of full load
     - Limit
   * - full
     - 14.689
     - 42.896
     - 160.41
     -
     -
   * - half
     - 9.862
     - 29.017
     - 107.91
     - 67.27%
     - 60%
   * - idle
     - 0.0307
     - 2.634
     - 2.880
     - 1.80%
     - 15%

The script prints, for example::

  power ratios: idle / full = 2.8795 / 160.4082 mW = 1.80%, within the limit of 15%
  power ratios: half / full = 107.9125 / 160.4082 mW = 67.27%, OVER the limit of 60%

At idle the tile shows no internal or switching power, so its clock is
stopped at the top and it draws only leakage. The top's own 2.63 mW is mostly
its clock tree (1.83 mW).

The half run is not at half rate. Its window holds two superblocks of about
17,270 cycles each in 51,815 cycles, which is two thirds of the full rate, so
67.27% is an upper bound on the half-rate figure, not a measurement of it.
With power taken as linear in the rate between idle and full load, half rate
would draw 2.88 + 0.75 x (107.91 - 2.88) = 81.6 mW, or 50.9% of full load.
That figure is an estimate. A window of one superblock and its gap, for
example a figure printed by ``+test=half`` when the second superblock
starts, would measure it.

Whole block at full load
------------------------

With the bank macros, run top10-full reports 177.87 mW. That holds 42.90 mW
of the top's own cells, 117.52 mW for the eight tiles (14.69 mW each, from
``macro_mw.ime_tile``), 9.29 mW that the bank macros' Liberty gives and
8.16 mW of the bank macros' estimate. The estimate follows from the
specification's 3.0 mW for a macro enabled every cycle and 0.15 mW disabled,
and the enable duty of the partial plane's access pattern at full load,
30.4% for a ``lo`` macro and 24.3% for a ``hi`` macro (1.02 and 0.84 mW,
derived in ``signoff/ime.power.toml``). All eight macros are given 1.02 mW.
The check adds the estimate on top of the Liberty power, so the bank macros
count twice over in this total and in the IR drop, which errs high. The
``macro_mw`` settings hold only at full load. The half and idle runs carry
the same 14.69 mW per tile and 1.02 mW per macro, so their ``power_mw`` is not
the block's power at those workloads, though the ratios above do not use it.

Earlier runs
------------

Before the tile was routed again with the narrower M5 pitch, the same runs
on the older tile gave 14.815 mW at full load (run tile-ir-old), 9.945 mW at
half and 0.0281 mW at idle, within 1% of the figures above at full and half
load. The first top
run, top7-ir on top-7 before ``macro_mw.ime_tile`` was set, reported
57.97 mW with the tiles at 0 mW and a note that the tile's power was only
what Liberty and ``power.macro_mw`` state. By default the check takes a
hardened block's power from that block's own whole run. The tile's whole run
had not passed (it failed on IR drop and coverage), and the top counted no
tile power. ``macro_mw.ime_tile`` now gives it.

What failed or was not checked
------------------------------

* The top's power check fails in every run on its pending row alone::

    fail pending/*: nothing fails under the pending row ime:power: remove the row

  ``scripts/power_ratios.py`` therefore exits 2. Once the row is gone it
  exits 1, on the half-rate ratio.
* The half-rate target is not measured (see above).
* Power was not run at SS (0.63 V, 100 C). At idle the block's standard
  cells leak 0.67 mW at TT (0.42 mW in the top, 0.031 mW a tile). Leakage at
  SS is about seven times that at TT on this kit, which would put idle near
  7 mW, about 5% of full load. This is an estimate, not a run.
* All eight tiles count at ``u_tile_0``'s activity.
* ``scripts/power_ratios.py`` was seen to fail on three bad inputs, each on
  a scratch copy in ``build/power/fail``: a missing ``report.json`` (exit 2,
  ``report.json is missing``), a top instance list whose own cells were
  raised by 10 mW (exit 2, ``own cells give 12.6337 mW in the instance list
  against 2.6337 mW in the report``), and the top's reports with the pending
  item taken out, where the half ratio fails (exit 1, ``OVER the limit of
  60%``).
