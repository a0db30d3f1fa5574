Power of the three workloads
============================

Power comes from signoff's ``power`` check on each level's routed netlist
with extracted parasitics, at the check's default corner, TT (0.7 V, 25 C).
The activity is a zero-delay simulation of that netlist under one testbench
run, so glitches are left out. The run is chosen by the variable
``workload`` in ``signoff/ime.power.toml`` and ``signoff/ime_tile.power.toml``
(``-D workload=full``, ``half`` or ``idle``), and activity is counted only
between the two figures ``WORKLOAD_start_ns`` and ``WORKLOAD_end_ns`` that
the run prints. Each level uses the bench that its design description names:
``ime_tb`` for the top and ``ime_tile_tb`` for the tile.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top window (``ime_tb``)
     - Tile window (``ime_tile_tb``)
   * - full
     - from the first completion to the second of two back-to-back
       superblocks, 16,864 cycles (12,479 ns)
     - the second of two back-to-back superblocks, 16,864 cycles (12,480 ns)
   * - half
     - from the first completion to the second, where the second superblock
       starts 33,728 cycles after the first: one period of the half-rate
       pattern, 33,728 cycles (24,958 ns)
     - two periods of a superblock and an idle gap as long, 67,456 cycles
       (49,917 ns)
   * - idle
     - 4,000 cycles with the clocks running and nothing sent (2,960 ns)
     - 4,000 cycles with every input held (2,960 ns)

At full rate the engine takes one reference beat per cycle, so back-to-back
superblocks end 16,864 cycles apart, which ``+test=full`` checks. Half rate is
one superblock every 33,728 cycles, and ``+test=half`` fails unless its two
superblocks end exactly that far apart. Every window therefore holds whole
periods of its pattern. The benches run ``clk`` at 0.740 ns, because their
time precision is 1 ps, and the check accepts that against 0.7407 ns.

``make power-ratios`` runs the three workloads at each level into
``build/power/LEVEL/WORKLOAD`` and then ``scripts/power_ratios.py``.
``POWER_FINAL_ime_tile`` and ``POWER_FINAL_ime`` name the routed folders, and
``POWER_LEVELS=ime`` runs the top alone against the tile's last runs.

How the block's figure is added up
----------------------------------

At the top, the tiles and bank macros are macros of the layout. The top's
``power/instances.tsv`` lists each tile at 0 W and each bank macro at its
Liberty power, and the check then adds ``power.macro_mw.ime_tile``
(14.69 mW) to each tile. ``macro_power_mw`` holds all of that. The standard-cell power of a level is therefore ``power_mw`` less
``macro_power_mw`` and ``pad_power_mw``, and the script checks it against the
sum of the rows of ``instances.tsv`` whose cell is not among the level's
macros in its design description (within 0.1%). The tile has no macros. The
block's standard-cell power of a workload is the top's own cells plus eight
times the tile's, so the tiles count once, at their own run's power, and the
bank macros not at all.

The script fails (exit 2) when a report or instance list is missing, when a
figure is not a number, when a power check did not pass, when a report names
another run than its workload or no window, when a level's bench has no
full, half or idle run, when the three runs of a level read different layouts,
and when a half window does not hold a whole number of half-rate periods
(twice the full window). It exits 1 when a ratio is over its limit.

Results
-------

Round r6 (``full``, ``half`` and ``idle`` at each level) read the routed
tile (``ime_tile.def`` sha256 ``f8d42505232a1733``) and the routed top
written at 01:15 (``ime.def`` sha256 ``4193f8577728df74``). The layouts were
copied from the main checkout's build into ``build/power/routed``, the tile
with the repository at commit d4ad35e and the top at commit e4093dc. The top
bench was the one with the ``scan_en`` check (``tb/ime_tb.sv`` sha256
``559bd66630c950b2``, which still kept an unused record of each superblock's
first reference cycle), the tile bench that of commit 6dc36fc
(``tb/ime_tile_tb.sv`` sha256 ``eeb08b40ef5d``). The tile's runs are those of
round r2, and ``make power-ratios POWER_LEVELS=ime`` ran the top's. Every
activity run ended in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Tile (mW)
     - Top's own cells (mW)
     - Block cells (mW)
     - Of full load
     - Limit
   * - full
     - 15.163
     - 36.270
     - 157.57
     -
     -
   * - half
     - 7.859
     - 19.813
     - 82.68
     - 52.47%
     - 60%
   * - idle
     - 0.345
     - 2.414
     - 5.171
     - 3.28%
     - 15%

The script printed::

  power ratios: ime_tile: the half window holds 2 half-rate periods
  power ratios: ime: the half window holds 1 half-rate period
  power ratios: idle / full = 5.1714 / 157.5706 mW = 3.28%, within the limit of 15%
  power ratios: half / full = 82.6813 / 157.5706 mW = 52.47%, within the limit of 60%
  power ratios: PASS

Half rate draws a little more than half of full load because the clock
trees keep running between superblocks (top 4.28 mW of clock power against
6.53 mW at full load) and the leakage stays the same (1.10 mW at the top).

The tile bench's idle run keeps the tile's clock running, so the tile draws
0.345 mW, of which 0.267 mW is its clock. Inside the top the tile's clock is
stopped at idle, and the tile then drew 0.028 mW in round r1 below.
The block's idle figure of 5.17 mW thus errs high by about 2.5 mW.

Run release-1
-------------

``make power-ratios`` ran again in run release-1 (``runs/release.rst``), on
the routed netlists built from a clean checkout of commit 8429750 (tile
``ime_tile.def`` sha256 ``51540bfaf552de9f``, top ``ime.def``
``34991878e1e0ec08``), each with its own bench of that commit. Every
activity run ended in ``BENCH PASS``, and the figures are within 0.3% of
round r6:

.. list-table::
   :header-rows: 1

   * - Workload
     - Tile (mW)
     - Top's own cells (mW)
     - Block cells (mW)
     - Of full load
     - Limit
   * - full
     - 15.104
     - 36.340
     - 157.17
     -
     -
   * - half
     - 7.833
     - 19.792
     - 82.45
     - 52.46%
     - 60%
   * - idle
     - 0.350
     - 2.314
     - 5.115
     - 3.25%
     - 15%

::

  power ratios: idle / full = 5.1153 / 157.1695 mW = 3.25%, within the limit of 15%
  power ratios: half / full = 82.4533 / 157.1695 mW = 52.46%, within the limit of 60%
  power ratios: PASS

These are the figures of the README and the integration guide.

Runs before these
-----------------

.. list-table::
   :header-rows: 1

   * - Round
     - Tile bench, top layout
     - Full (mW)
     - Half
     - Idle
   * - top10-old
     - ``ime_tb`` as ``u_tile_0``, top-10
     - 160.41
     - 67.27% (two superblocks in three periods)
     - 1.80%
   * - r1
     - ``ime_tb`` as ``u_tile_0``, ``f4a78a253d30225d``
     - 164.04
     - 52.49%
     - 1.75%
   * - r2
     - ``ime_tile_tb``, ``c5d8c0c631d5ae64``
     - 157.35
     - 52.46%
     - 3.26%
   * - r3
     - ``ime_tile_tb``, ``9eb2d78979e1fe40``
     - 157.34
     - 52.46%
     - 3.26%
   * - r4
     - ``ime_tile_tb``, ``0c662c8b302fcf0f``
     - 157.35
     - 52.46%
     - 3.26%
   * - r5
     - ``ime_tile_tb``, ``951a70048d368ecc``
     - 157.57
     - 52.47%
     - 3.28%
   * - r6
     - ``ime_tile_tb``, ``4193f8577728df74``
     - 157.57
     - 52.47%
     - 3.28%

The old half run held two superblocks in about three superblock times, so
its 67.27% was two thirds of the full rate and not a half-rate figure.
Round r1 used the new ``+test=half`` with the tile tested where it stands in
the top's bench: the tile drew 14.809 mW at full load, 7.682 mW at half rate
and 0.0284 mW at idle. Round r2 ran both levels with the tile bench, and
rounds r3 to r6 ran the top alone on each newer routed top against the tile
runs of r2. The top's own cells differ by under 1% between them. Round r5's
full run read the power settings from before the bank macros' ``macro_mw``
was dropped, and its half and idle runs those after, which changes only the
macro power that the ratios leave out.

What failed or was not checked
------------------------------

* The main checkout's build held a newer routed top by 01:38 (``ime.def``
  sha256 ``1f73012605eab9bb``). The runs were not repeated on it.
* Power was not run at SS (0.63 V, 100 C), where leakage is higher.
* All eight tiles count at one tile's activity, and the tile's figures come
  from the tile bench, not from the tiles inside the top's run.
* The top's ``power_mw`` carries ``macro_mw`` at its full-load values in all
  three workloads, so it is not the block's total power at half rate or
  idle. The ratios do not use it.
* The script was seen to fail on six bad inputs, each a scratch copy in
  ``build/power/fail``, all with exit 2:

  .. list-table::
     :header-rows: 1

     * - Bad input
       - Message
     * - the tile's half ``power_mw`` set to the text ``n/a``
       - ``figure power_mw is not a number: 'n/a'``
     * - the top's idle ``report.json`` removed
       - ``build/power/fail/missing/ime/idle/report.json is missing``
     * - the top's half window set to 1.5 full windows
       - ``the half window is 18718 ns, 0.7500 periods of the half-rate
         pattern by the full window of 12479 ns, not a whole number``
     * - a ``total_w`` of the top's instance list set to ``abc``
       - ``instances.tsv:6: no number in total_w``
     * - the top's idle report naming another layout
       - ``ime: the workloads ran on different layouts``
     * - a tile design description whose bench has only ``+seed=1``
       - ``the bench ime_tile_tb named by signoff/ime_tile.toml has no run
         +test=full``
