Mutants at both levels
======================

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and the benches must catch 26 and 14 of them. The tile
is mutated where it stands, in all eight copies, and run through the top's
bench and the tile bench. The runs were::

   signoff run signoff/ime.toml --only mutants --out build/coverage/mut_ime -j 4
   signoff run signoff/ime_tile.toml --only mutants --out build/coverage/mut_ime_tile -j 4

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

The top passes both bars (855 s on four threads for the last run). The tile
misses the bar over all modules by two mutants, and by three (23 of 30) at a
release, which counts the top's bench alone. No input that keeps to the tile's
protocol (every region starts with a fill and a first candidate, and only
entries 0 to 20 are read) can tell any survivor left at the tile from the
design, so better tests cannot close the gap.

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

Tile survivors
--------------

Survivor 4 (shadow row 7's gate always open) is caught by the tile bench,
which writes row 7 before the other rows. The top's source receiver always
writes row 7 last before a swap, so the top's bench cannot catch it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test catches it
   * - 7
     - bit 23 of the readout's padding entry 22 inverted
     - The top selects entries 0 to 20 only. The plan does not define the
       padding entries, so the tile bench does not read them.
   * - 9, 106 (control)
     - a tile minimum's gate stays closed in reset
     - Every region starts with a first candidate that reloads the minimum.
   * - 10
     - the window's gate stays closed in reset
     - A fill of 16 steps replaces the whole window before the first candidate.
   * - 16, 24, 28, 96 (control), 99 (control)
     - the difference, atom and token stages' gates, open on every cycle out
       of reset or closed in reset
     - Each stage's registers are read only under its valid bit, which has
       its own reset, so no output changes under any input.

These mutants sit in the reset terms of gate enables (the plan's rule that
every gate is open while ``rst_n`` is 0) and in the padding of the readout.
The command's proof, which works on each mutant's own logic cone, finds them
different and they count as survivors. Meeting the tile's bar needs a change
outside the bench, such as RTL without the reset terms that nothing reads,
and until then the miss stays in ``signoff/pending`` with this reason.

How the new tests were seen to fail
-----------------------------------

In the last top run the mutant that passes an aborted candidate through plane
stage 5 (29) and the one that drops the merge's abort for parity 1 (107) fail
``+test=error_ref`` with mismatched results of an aborted superblock, and the
queue mutant (98) hangs ``+test=hold`` until its watchdog. ``mutants.csv``
names the run that caught each. Without a mutant every run passes, as the
check requires.

What was not run
----------------

* Mutants of the 4-row build.
* A second draw with another ``--seed``.
