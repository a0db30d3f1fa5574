Stuck-at scan test
==================

The block's production test is graded by the project's own fault simulator
(``dft/``), because no ATPG tool on the machine serves a block of this size.
The procedure, the fault model and its classes, the LFSRs and the aims are in
the plan (Scan test), and the pattern file's format is in the integration
guide (Scan test). ``make stuck-at-tile`` and ``make stuck-at-flat`` run the
steps: the model of the level (``dft/circuit.py``), the chain test and the
random patterns from ``dft/seeds.txt`` (``engine generate``), their fault
simulation (``engine simulate``), the top-off (``engine topoff``), the good
responses with the check that no pattern detects a fault proven untestable
(``engine respond``) and the coverage report (``dft/report.py``).
``make stuck-at-replay-tile`` and ``-flat`` replay a sample in the simulator
and inject single faults (``dft/replay.py``).

The netlists are the routed tile of release 1.1 (``ime_tile.v``
``76c40ce5b083e130``) and the ECO'd top of release 1.2 (``ime.v``
``d0f0c2e5cdb2bdd7``), with the tile in all eight tile instances of the flat
block.

Run stuck-at-4
--------------

``make stuck-at-tile stuck-at-flat stuck-at-self-check stuck-at-replay-tile
stuck-at-replay-flat`` with ``build/dft`` emptied, on 8 threads for the
engine and 4 for each simulation, took 3 minutes 47 seconds. The flat model
is built in about 30 s, its random patterns are graded in about 10 s and its
top-off takes about 90 s. The tile's top-off gave the same patterns and
classes at 3 and at 8 threads, because each round reads only the verdicts
of earlier rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile alone
     - Top's own logic (in the flat block)
     - Flat block
   * - faults / equivalence classes
     - 153,448 / 118,300
     - 314,168
     - 1,541,752 / 1,172,850
   * - untestable faults
     - 5,675
     - 35,646
     - 81,046
   * - test coverage, random patterns (aim 95%)
     - 98.14%
     - 96.18%
     - 98.24%
   * - test coverage after the top-off (aim 98%)
     - 99.24%
     - 98.27%
     - 99.19%
   * - fault coverage after the top-off
     - 95.57%
     - 87.12%
     - 93.97%
   * - test coverage after the top-off with the faults that the bank
       macros block and those of their read data kept in the denominator
       (TC', ``dft/report.py``)
     -
     - 93.56% (91.57% random)
     - 98.24% (97.31% random)
   * - patterns: random / top-off
     - 1,024 / 316
     -
     - 4,096 / 1,939
   * - tester time at 100 MHz, random only / all
     - 2.989 / 3.908 ms
     -
     - 12.215 / 17.993 ms

Every aim is met. The top's own logic is graded in the flat block and its
figures count its own cells' faults. The faults by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Faults, flat block
     - Faults, tile alone
   * - detected by a random pattern
     - 1,021,011
     - 104,346
   * - detected by the chain test
     - 413,983
     - 40,680
   * - detected by a top-off pattern
     - 13,812
     - 1,630
   * - untestable, tied by a tie cell
     - 386
     -
   * - untestable, no path to a compared point
     - 10,404
     - 12
   * - untestable, bank macro read data
     - 4,096
     -
   * - untestable, duplicate pin
     - 55,956
     - 5,657
   * - untestable, redundant (search)
     - 283
     - 6
   * - untestable, blocked by the macros (search)
     - 9,921
     -
   * - not detected, search gave up
     - 3,029
     - 7
   * - not detected, held by the released resets
     - 67
     -
   * - not detected, seen only in shift
     - 8,804
     - 1,110

Most untestable faults are duplicate pins: synthesis maps many functions onto
``AO332``, ``AO32`` and ``OA332`` cells with two pins on one net (``A2`` and
``A3`` of ``_19719_`` in the tile, for example). A pin of such a pair stuck
at the value that leaves its product term alone cannot change the cell's
output, and the model proves each of them from the cell's function. Before
that rule was added, the search had proved 5,570 of the tile's faults
redundant, nearly all of them such pins.

By unit in the flat block (``build/dft/flat/coverage.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Faults
     - TC random
     - TC all
     - Largest class not detected
   * - tile (eight instances)
     - 1,227,584
     - 98.73%
     - 99.40%
     - seen only in shift, 7,031
   * - sequencer
     - 4,618
     - 92.95%
     - 97.26%
     - seen only in shift, 124
   * - merge
     - 33,092
     - 99.45%
     - 99.45%
     - seen only in shift, 165
   * - plane
     - 152,996
     - 93.08%
     - 96.96%
     - search gave up, 2,960
   * - result
     - 38,570
     - 98.73%
     - 99.49%
     - seen only in shift, 165
   * - registers (``ime_csr``, ``ime_ref_wait``)
     - 5,666
     - 86.94%
     - 97.71%
     - seen only in shift, 102
   * - receivers (``ime_src_in``, ``ime_ref_in``)
     - 77,044
     - 99.32%
     - 99.35%
     - seen only in shift, 483

The units of cells without a kept name are taken from the named cells they
feed. The plane, the sequencer and the registers stay under 98% by unit,
which is no aim. The plane's logic around the bank macros holds 2,960 of the
3,029 faults that the search gave up on and most of the 9,921 faults that
the macros' unknown read data block. A bypass of the bank macros in test
mode, or patterns that write a word in one capture and read it in the next,
would let the tester set the read data, and is the change that would lift
it in a later release. In the sequencer and the registers the faults seen
only in shift are the larger part, on the scan enables of their flops.

Coverage against the number of patterns, flat block (pattern 0 is the chain
test):

.. list-table::
   :header-rows: 1

   * - Patterns
     - Test coverage
   * - 0
     - 28.34%
   * - 64
     - 95.06%
   * - 256
     - 96.71%
   * - 1,024
     - 97.59%
   * - 4,096 (random)
     - 98.24%
   * - 6,035 (top-off)
     - 99.19%

Checks
~~~~~~

* The fault count of each model equals twice the pins of the routed
  netlists' cells, counted apart from the model from the netlist text and
  the kit's Liberty (``dft/count_faults.py``): 153,448 for the tile and
  1,541,752 for the flat block.
* No pattern detects a fault proven untestable: 5,673 classes at the tile on
  1,340 patterns and 76,847 at the flat level on 6,035 patterns were
  simulated, and none was detected.
* The replay of the chain test, 12 random and 8 top-off patterns passed at
  both levels, with the bank macros reading X: 118,078 bits compared and
  11,462 masked at the tile, 1,156,859 compared and 156,121 masked at the
  flat level. Most masked bits are unload cycles past the end of chains
  shorter than the shift length, and the rest depend on the bank macros'
  read data.
* The injections passed 37 of 37 at each level: 20 faults marked detected,
  each on its detecting pattern, failed at exactly the predicted bits and no
  other; 5 chain-test faults (a clock-tree cell, a shift-path pin, a flop's
  clock pin, a flop's ``SE`` stuck at 0, a ``QN``) failed the chain test; 12
  faults marked untestable or not detected, one or more of every such class
  but ``not_detected_shift_only``, passed all 21 patterns.
* ``make stuck-at-self-check`` runs the checks on bad inputs, and each
  fails: a detected class relabelled untestable (exit 1, the pattern that
  detects it named), the chain test's detections removed from the classes
  (the aims are missed, 71.72%), an unknown verdict (exit 2), a cut pattern
  file (the read-back fails) and a model short of one fault (the count
  fails).

Run stuck-at-3 and the review
-----------------------------

Run stuck-at-3, before the review of the plan's "Scan test" section, gave
the tile 98.02% and 99.18% and the flat block 98.23% and 99.19%. The review
(``doc/design_review.rst``, T1 to T9) changed four things before run
stuck-at-4. The tile's ``rst_n``, a synchronous input that a tester of the
tile drives, had been held at 1 like the block's asynchronous resets, which
made the reset logic of the tile look tied; it is now a data input of the
tile's patterns, and the tile's untestable faults fell from 5,760 to 5,675.
Faults that only the released resets hold are now counted as not detected
(67 in the flat block), and a third search with the resets free sorts them
from the redundant ones. The inputs' and the top-off's LFSRs now start on
stretches of the chains' sequence of their own. The replay reads X from the
bank macros, so a bit that the fault simulator leaves unmasked but that
depends on read data fails, and the fault count is held to the netlists.

Runs stuck-at-1 and stuck-at-2
------------------------------

The first top-off (run stuck-at-1) left 5,488 of the tile's 7,248 open
classes undecided: the search stopped whenever the walk back from an
objective found no free source, or no frontier cell could take the fault's
effect, and that was counted as an incomplete search. A cell of a duplicate
pair (``_19085_``, ``AO32x1`` with ``B1`` and ``B2`` on one net) showed the
second case: its effect can never pass, which is a proof, not a dead end.
The search now treats a frontier with no possible assignment as a conflict,
and where the walk back fails it branches on any free source that the
objective depends on, so it stays complete. The undecided classes went to 0,
and the duplicate-pin rule followed from the proofs.

In run stuck-at-2 the replay's first flat injections passed 36 of 37. The
stuck-at-1 on the output of tie cell ``_53043_``, which drives
``res_tdata[55]``, failed at eleven outputs while the prediction named one,
because the netlist assigns ``res_tdata[63:56]``, ``ctl_rresp[0]`` and
``ctl_bresp[0]`` from the same net and the engine kept only a node's first
output. A check over all patterns also found 8 of the flat block's aborted
classes (65 of the tile's, with the first top-off) detected by later top-off
patterns, because each round simulated its patterns on the open classes only.
Both were fixed in the engine before run stuck-at-3.

Not checked
-----------

* The test is a stuck-at test at the shift rate. Transition and small-delay
  faults, a memory test of the bank macros, and IDDQ are not covered.
* Faults seen only in shift (8,804 in the flat block) are not simulated
  beyond the chain test: a scan enable net at its capture value, a clock
  gate's test enable at 0, and a flop's ``SE`` at 0 where the chain-test
  simulation stays unknown, because the flop's ``D`` depends on its own
  faulty history, which starts unknown. They are counted as not detected.
* The replay runs at zero delay, so it checks the logic of the test and not
  its timing; the shift and the capture are timed by the ``shift`` mode's
  constraints at 100 MHz.
* The search gave up on 3,029 faults of the flat block at 2,000 and then
  5,000 backtracks; they are counted as not detected.
* The untestable proofs are checked by simulation of every pattern, not by
  a second, independent search; a sample of them is injected in the replay.
* The faults that the released resets hold (67) and those on the scan
  enables in shift would need a reset pattern and a cycle-by-cycle
  simulation of the whole shift; neither is part of this release.
