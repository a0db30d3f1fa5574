Mutants at both levels
======================

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 26 and 14 of them. The
tile's main bench is now the tile bench (``tb/ime_tile_tb.sv``), which drives
one tile at its own ports, and the top's bench, which tests the eight copies
where they stand, is its extra bench. A release counts the main bench alone.
The runs were::

   signoff run signoff/ime.toml --only mutants --out build/coverage/mut_ime -j 4
   signoff run signoff/ime_tile.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/tile_mut
   signoff run signoff/ime_tile.toml --only mutants --seed 2 -j 4 --out build/signoff/tile_mut_seed2

The draw follows each expression's text, so the RTL changes between these runs
moved some mutants. The table gives every run that decided something; the
commands above are those of the last two.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Bench
     - All (of 30)
     - Control (of 20)
     - Survivors
   * - ``ime``
     - 2cf521b
     - as in 730ff12
     - 28
     - 16
     - 9, 25 (all); 94, 103, 106, 108 (control)
   * - ``ime``
     - b3bec66
     - region-end aborts at offsets 3 to 7
     - 28
     - 17, 1 more proved
     - 9, 25 (all); 94, 97, 103 (control)
   * - ``ime``
     - 6225edb
     - f2b2fe4
     - 27
     - 17, 1 more proved
     - 9, 25, 29 (all); 94, 104, 106 (control)
   * - ``ime``
     - 6225edb
     - 83a0bba
     - 28
     - 17, 1 more proved
     - 9, 25 (all); 94, 104, 106 (control)
   * - ``ime_tile``
     - 2cf521b
     - as in 730ff12
     - 23 (fails)
     - 17
     - 4, 7, 9, 10, 16, 24, 28 (all); 96, 99, 106 (control)
   * - ``ime_tile``
     - 6225edb
     - f2b2fe4, with the tile bench
     - 24 (fails)
     - 17
     - 7, 9, 10, 16, 24, 28 (all); 96, 99, 106 (control)
   * - ``ime_tile``
     - 6225edb
     - 83a0bba, with the tile bench
     - 24 (fails)
     - 17
     - 7, 9, 10, 16, 24, 28 (all); 96, 99, 106 (control)
   * - ``ime_tile``
     - 6225edb
     - tile bench of 0326c3c as main bench, top's bench as extra
     - 30 (30 by the tile bench alone)
     - 20 (20 by the tile bench alone)
     - none
   * - ``ime_tile``, ``--seed 2``
     - 6225edb
     - tile bench of 4fa17c3 as main bench, top's bench as extra
     - 30 (30 by the tile bench alone)
     - 20 (20 by the tile bench alone)
     - none

The top passes both bars (855 s on four threads for the last run). The tile
passes both with every mutant caught, in its own draw and in a second draw
(``--seed 2``), and the check notes that the tile bench alone catches 100% of
each, which is the figure a release judges. The run of 0326c3c took 4 min
22 s on four threads with the bench and coverage checks, most of it to build
the top's bench. On the bench of 4fa17c3 (the same tests, with shorter
messages), a run of ``--only mutants`` took 2 min 15 s, and a run of design,
bench, coverage and mutants with the tile bench alone, from a configuration
without the extra bench, took 1 min 5 s and also caught 30 and 20.

The run itself ends in FAIL on one item: ``signoff/pending`` still holds the
row ``ime_tile:mutants``, under which nothing fails any more, and the check
asks for the row to be removed. With the row taken out of a working copy the
same checks passed.

Top survivors and the tests that answer them
--------------------------------------------

Numbers are those of the draw in which the mutant survived.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 106 (2cf521b), 107 in later draws
     - the merge's second stage drops a token of an aborted superblock only
       for superblock parity 0 (``abort_sb`` stuck at 0)
     - ``+test=error_ref`` aborts as region 0's last candidate sits in each
       stage of the merge, at both parities, and pauses the results until the
       next superblock's region 0 is nearly walked. The leaked candidate
       starts a readout of the aborted region, which then reads the new
       region's tile snapshot: caught, results of the aborted superblock
       mismatch.
   * - 97 (b3bec66), 98 in the last draws
     - a queue slot's region-end mark is written on every cycle but the push
     - ``+test=hold`` holds the second-last result of every region for one to
       eight cycles, so the last result waits in the queue for a varying
       time. Where it is taken in the cycle after it enters, the region's end
       is missed and the walk waits for it: caught, the run hangs until its
       watchdog.
   * - 29 (6225edb)
     - plane stage 5 compares the abort with its candidate's inverted
       superblock bit, so it passes the aborted superblock's candidate
     - ``+test=error_ref`` also aborts as region 0's last candidate sits in
       each plane stage (fill beats 3 to 13): caught at offset 11, results of
       the aborted superblock mismatch.
   * - 9
     - the tile atom stage's gate opens on every cycle out of reset, and in
       reset only on a valid
     - No test. The stage's registers are read only under its valid bit,
       which has its own reset, so no output changes.
   * - 25
     - the hold-off after an abort lasts 30 cycles, not 31
     - No test. A start needs the next superblock's first source region
       loaded. An abort clears the source receiver, and the beat that causes
       a source error is taken only while no region is held, so loading takes
       at least 64 cycles after any abort and the hold-off has ended before
       it can decide anything.
   * - 94
     - the merge's first-stage gate is always open
     - No test. The stage then reloads the values that it already holds, and
       the second stage reads it only under its valid bit.
   * - 103, 104 in the last draws
     - minimum 56 (the 64x64 instance) updates whenever its region row
       matches, without the stage's live bit
     - No test. Between candidates the stage holds its last candidate, whose
       update changes nothing the second time. An aborted candidate changes
       only its own superblock's minimum, whose results are dropped, and the
       next superblock's region starts with a first candidate that reloads
       the minimum.
   * - 106 (6225edb)
     - a plane minimum's gate stays closed in reset
     - No test. The minimum keeps its old value through reset, and every
       region starts with a first candidate that reloads it.
   * - 108 (2cf521b)
     - a south reference lane's gate stays closed in reset
     - No test, and left the draw with commit b3bec66. The lane is written at
       every taken beat before the tile shifts it in, so its value in reset is
       never used.

Tile survivors and the tests that answer them
---------------------------------------------

The earlier tile runs left the mutants below alive, because nothing judged
the tile's outputs between candidates, in reset or at the padding codes. The
plan's tile section now defines both outputs in every cycle, with the loads
that every register makes in reset, and the tile bench compares ``sum_col``
and ``min_data`` with a register model of the tile in every cycle. The
mutants runs start every register at all ones (``+verilator+rand+reset+1``),
so a register whose gate stays closed in reset keeps that value through the
17-cycle start reset and shows at once. The messages below are those of the
run of 0326c3c.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 7
     - bit 23 of the readout's padding entry 22 inverted
     - ``+test=order`` reads all 32 codes: ``min_select 22: min_data index
       256 sad 0, expected index 0 sad 0``
   * - 9, 106 (control)
     - a tile minimum's gate stays closed in reset
     - ``+test=order``: the minimum keeps its start value through the reset,
       and the snapshot takes it: ``min_select 17: min_data index 1023 sad
       16383, expected index 318 sad 6099``
   * - 10
     - the window's gate stays closed in reset
     - ``+test=order``: the window does not move in reset, so the sums that
       the stages take in reset differ: ``sum_col 77419e2f60bd8, expected
       401ac29458b16`` at cycle 16
   * - 16
     - the difference stage's gate always open
     - ``+test=reset +seed=3``: a step without a candidate before a reset
       changes the stage, whose content the atom stage takes at the reset's
       first edge: ``sum_col`` wrong at cycle 149
   * - 22
     - bit 9 of minimum 16's index stuck at 0 where the minimum holds
     - ``+test=extremes``: equal sums keep the first index, ``min_data
       index 511 sad 16320, expected index 1023 sad 16320``
   * - 24, 99 (control)
     - the atom or difference stage's gate open out of reset and, in reset,
       only on its valid bit
     - ``+test=order``: the stage holds in reset, and ``sum_col`` is wrong
       at cycle 16
   * - 28
     - the token gate open out of reset and, in reset, only on
       ``cand_valid``
     - ``+test=order``: the token's index does not take ``cand_index`` in
       reset, and the snapshot's index after the start reset differs:
       ``min_data index 1023 sad 972, expected index 384 sad 972``
   * - 96 (control)
     - the atom stage's gate always open
     - ``+test=reset +seed=3``: after a reset the stage reloads from the
       difference stage while no candidate is in flight, and a second reset
       a few cycles later passes that value to the shape stage: ``sum_col``
       wrong at cycle 258

How the new tests were seen to fail
-----------------------------------

In the last top run the mutant that passes an aborted candidate through plane
stage 5 (29) and the one that drops the merge's abort for parity 1 (107) fail
``+test=error_ref`` with mismatched results of an aborted superblock, and the
queue mutant (98) hangs ``+test=hold`` until its watchdog. ``mutants.csv``
names the run that caught each. Without a mutant every run passes, as the
check requires.

The ``scan_en`` assertion
-------------------------

The tile bench asserts at every rising edge that ``scan_en`` is 0, which is
the ground on which the constraints drop the functional paths from the scan
ports. ``+scan_fault=N`` drives ``scan_en`` to 1 in cycle ``N`` of any run. It
was run once by hand on the bench of 0326c3c, built with Verilator as
``tb/README.rst`` shows::

   obj_dir/Vime_tile_tb +test=random +seed=1 +scan_fault=200 +period_ns=0.7407

   [cycle 17] random: 20000 cycles of random traffic
   [148000] %Error: ime_tile_tb.sv:113: Assertion failed in ime_tile_tb.scan_held: scan_en is 1 in a functional cycle
   %Error: tb/ime_tile_tb.sv:113: Verilog $stop

The run stopped with exit status 1. No run in ``designs/ime_tile.json`` sets
the plusarg.

The new main bench on the netlists and in the power check
---------------------------------------------------------

Because the tile bench is now the main bench, the gatesim and power checks
run it too. Both were run on bench 0326c3c with the tile's synthesized and
routed netlists as they stood in the main build folder on 2026-12-23
(synthesized netlist of 23:10, routed views of 23:02, read and not
rebuilt)::

   signoff run signoff/ime_tile.toml --only gatesim -j 4 --out build/signoff/tile_gatesim
   signoff run signoff/ime_tile.toml --only power -D workload=WORKLOAD -j 4 --out build/signoff/tile_power_WORKLOAD

gatesim passed 18 of 18 items, each of the nine runs on both netlists from
three random starts and from all ones (1 min 54 s). The power check gave:

.. list-table::
   :header-rows: 1

   * - Workload
     - Window
     - Tile bench (mW)
     - ``u_tile_0`` in the top's bench, earlier (mW)
   * - full
     - 12,498 to 24,978 ns
     - 15.163
     - 14.689
   * - half
     - 19 to 49,936 ns
     - 7.859 (51.8% of full)
     - 9.862
   * - idle
     - 18 to 2,978 ns
     - 0.345 (2.3% of full)
     - 0.0307

The tile bench's idle keeps the tile's clock running, where the top stops
it, so its idle figure holds the tile's clock tree. The tile's recorded
figures in ``runs/signoff.csv`` and the tile power that the top adds up
were made with the top's bench and are now more than 2% away.

What was not run
----------------

* Mutants of the 4-row build.
* A second draw with another ``--seed`` for the top. The tile's second draw
  is in the table.

The ECO'd top of release 1.2
----------------------------

``signoff/ime_eco.toml`` judges the patched copy of the RTL and bench
(``eco/``). In the whole run of run release-4 its bench caught 27 of 30
mutants over all modules and 17 of 20 in control logic, one more proved
equivalent, against the bars of 26 and 14. The new expressions renumbered the
draw: 1.1's survivor 25 is number 26 here, and 9, 94, 104 and 106 are those
of the table above, with the same reasons. One survivor is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 16
     - ``u_ref_wait.count[22]`` stuck at 0
     - No test, and a miss: the bench never sets bit 22. The count moves
       by one a counted cycle and only a core reset clears it, so the bit
       first reads 1 after 2^22 = 4,194,304 counted cycles, 3.1 ms of
       simulated time at 1.35 GHz. The ``idle`` run of this bench (with
       ``ref_wait`` inside it) simulated 60 us in 3.04 s of wall time in
       that run's log, about 20 us a second, so a run that reaches bit 22
       would take some 160 s, four times the 40 s that the sign-off command
       allows for all runs together, and the bench may not reach inside the
       design to preload the count. The ``ref_wait`` run takes the count to
       18,127, so bits 15 to 31 are seen only at 0 (``runs/eco.rst``).
       The draw's survivor stays as it is. Beside it, the unit test of
       ``ime_ref_wait`` (``make ref-wait-unit``, ``tests/ref_wait``) counts
       2^22 + 5,000 cycles on the patched RTL, preloads the count to pass
       the carry into bit 31 and the wrap at 2^32, and fails on this
       mutant: at cycle 4,215,018 it reads 0x00000000 where 0x00400000 is
       due. It also fails on ``count[31]`` stuck at 0, on a saturating
       count and on a reset left out of the gate's enable.
