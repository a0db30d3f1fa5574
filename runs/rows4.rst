The 4-row build against the model (run rows4-1)
===============================================

At ``SOURCE_ROWS`` = 4 the superblock is walked as 32 regions of 64x8, the
left half before the right half, and a partial-plane word holds 456 bits.
Until this run the 4-row build had only been simulated unit by unit. Run
rows4-1 simulated the whole top at 4 rows against the reference model and
synthesized both levels at 4 and at 8 rows, on the RTL of commit 2cf521b.

Simulation against the model
----------------------------

The bench ``tests/rows4/ime_rows4_tb.sv`` drives the model's superblock of
seed 2 and tag 7 (source and reference beats written by the model's
``--source-out`` and ``--reference-out``), holds ``res_tready`` at 1 and
compares every result beat with ``tests/cases/lfsr_seed2_r4.hex``. Every
beat matched, in the RTL and in the synthesized netlists of both levels::

  [cycle 39] ID reads 494d0104
  [cycle 33800] region 31 walked: 1024 source and 33728 reference beats taken, 3567 results compared
  [cycle 34058] last result 34016 cycles after the first reference beat
  [cycle 34269] DONE_COUNT reads 00000001
  [cycle 34275] LAST_TAG reads 00000007
  compared 3741 of 3741 result beats, 0 mismatching
  ROWS4 PASS

The superblock's last result came 34,016 cycles after its first reference
beat, against the 16,864 cycles of reference beats at 8 rows, so the
throughput halves as the interface specification says.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time (2 threads)
   * - ``make rows4-sim``, from an empty ``build/rows4``
     - 3,741 of 3,741 beats match
     - 3.6 s, of which the model takes 1.1 s
   * - ``make rows4-sim-netlist``
     - 3,741 of 3,741 beats match
     - 4.0 s, after synthesis
   * - the same bench built by hand with Verilator (``--binary --timing -j 2``)
     - 3,741 of 3,741 beats match
     - 25.6 s to build, 1.1 s to run

The bench was seen to fail on these inputs, each in a copy in
``build/rows4/bad``:

* Result beat 1,999 of the case with its SAD changed from 1600 to 1611
  (``+results=``): exit 1, with the one mismatch printed::

    [cycle 19110] ERROR: result 1999, reference at beat 19038: expected 003810f1f9800640 (tag 7 partition 0 kind 0 shape 2 pos 24,3 mv -26,-1 sad 1600) tlast 0, seen 003810f1f980064b (tag 7 partition 0 kind 0 shape 2 pos 24,3 mv -26,-1 sad 1611) tlast 0
    compared 3741 of 3741 result beats, 1 mismatching
    ROWS4 FAIL: 1 errors

  ``make rows4-sim ROWS4_CASE=...`` with that copy stopped with an error.
* Pixel 0 of source beat 100 changed (``+source=``): exit 1, with mismatches
  from result 305 on.
* A missing reference file, and a result file cut to 2,998 beats: exit 1
  before the run.
* ``+cycle_limit=5000``: exit 1 on the watchdog.
* The netlist run with the 8-row tile's netlist in place of the 4-row one:
  exit 1 at result 0.

Synthesis
---------

``make rows4-synth`` runs the project's synthesis script on both levels at
740.7 ps with ``constraints/ime_tile.sdc`` and ``constraints/ime.sdc``. The
script takes no defines, so a one-line file that defines
``IME_SOURCE_ROWS`` leads the file list. The same rule at 8 rows gives the
counts of the same RTL. The top keeps the tiles and bank macros as
instances, as in runs top-1 to top-7. Slacks are the synthesis report's, by
ideal clocks and fan-out wire loads before any repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Rows
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps)
   * - ``ime_tile``
     - 4
     - 8,072
     - 2,577
     - 1,331.4
     - -74.5
   * - ``ime_tile``
     - 8
     - 17,319
     - 5,502
     - 2,863.7
     - -130.0
   * - ``ime``
     - 4
     - 35,553
     - 12,780
     - 56,514.8
     - -211.0
   * - ``ime``
     - 8
     - 29,038
     - 10,513
     - 55,406.2
     - -206.8

The 8-row tile gives exactly the 17,319 cells of run tile-1. The 8-row top
gives 29,038 cells against 28,464 in top-7, because the bank-pair and
per-tile registers were added after top-7.

The tile loses 53% of its cells at 4 rows. The top gains 6,515 cells and
2,267 registers, as it keeps 86 running minima a region instead of 60 and
uses the 4-row plane path. How the gain splits between the two was not
measured. With eight tiles the block has 100,129 cells at 4 rows against
167,590 at 8 rows from the same RTL, 40.3% fewer, and 40.0% fewer than the
167,016 of runs tile-1 and top-7. That is the "about 40%" that the
specification expects.

The worst paths keep their places. In the tile it runs from the
``min_select`` input (300 ps budget) into the readout register, as at 8
rows. In the top it runs through the adders from the plane's ``hi`` word
register into the 4-row plane's sums (``u_plane.g_rows4``), where at 8 rows
it ends at the ``hi`` word itself. Both tops miss by about 210 ps before
repair.

The top at 4 rows is timed through the routed 8-row tile's slow Liberty
view. The tile's ports are the same at both sizes, but the view's arcs are
those of the 8-row tile, so the top's slack at the tile boundary is an
estimate.

Not run
-------

* No layout of either level at 4 rows, and no timing view of a 4-row tile.
* No equivalence proof of the 4-row netlists, and no sign-off check at 4
  rows.
* The netlist simulation used the synthesized netlists without scan flops or
  layout buffers.
* The bench runs one superblock of one content seed with every stream ready.
  Stalls, ``res_tready`` holds, back-to-back superblocks, stream errors,
  aborts and resets were not simulated at 4 rows.
