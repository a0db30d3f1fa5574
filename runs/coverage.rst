Coverage at both levels
=======================

The sign-off command's coverage check counts the lines and branches of the RTL
that the bench's runs reach, and needs 90% of each. The tile's main bench is
the tile bench (``tb/ime_tile_tb.sv``), with the top's bench, which counts the
tile where it stands, as its extra bench. The runs were::

   signoff run signoff/ime.toml --only coverage --out build/coverage/cov_ime -j 2
   signoff run signoff/ime_tile.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/tile_mut

Results
-------

The first measurement was made on the RTL of commit 2cf521b with the bench as
it stood. Both levels already passed both bars, and each check failed only
because its pending row (``ime:coverage``, ``ime_tile:coverage``) covered
nothing that failed. The last measurement is on the RTL of commit 6225edb with
the bench of commit 83a0bba and the two exclusions below.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, first
     - Branches, first
     - Lines, last
     - Branches, last
   * - ``ime``
     - 99.14% (809 of 816)
     - 98.99% (294 of 297)
     - 99.63% (814 of 817)
     - 99.66% (297 of 298)
   * - ``ime_tile``
     - 100% (96 of 96)
     - 100% (25 of 25)
     - 100% (96 of 96)
     - 100% (25 of 25)

The tile's last figures come from the run with the tile bench of commit
0326c3c as main bench, and the check notes that the tile bench alone
reaches 100% of lines and of branches, which is what a release counts. The
earlier tile runs, with the top's bench as main bench, also reached 100% by
that bench alone. At the top, the last run's report gives these items (paths shortened)::

   lines: 99.633 % (at least 90), 814 of 817 covered; not rtl/ime_csr.sv:205,
          rtl/ime_csr.sv:206, rtl/ime_csr.sv:207
   branches: 99.664 % (at least 90), 297 of 298 covered; not rtl/ime_csr.sv:205 (if)
   pending/*: nothing fails under the pending row ime:coverage: remove the row

What is missed
--------------

The first measurement missed three places at the top, in two groups.

The carry of ``DONE_COUNT`` into its upper half (``ime_csr``, the
``done_carry`` branch) needs 65,536 completed superblocks, about 1.1 billion
``clk`` cycles, which no run of the bench can reach in its time. Inputs do
reach it, so it is not excluded and stays uncovered.

Two branches of ``ime_result`` belong to the 4-row build. At 8 rows no input
reaches them, so both are excluded in ``signoff/ime.coverage.toml``:

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``condition_met``, ``if (SOURCE_ROWS == 8)``
     - The condition tests a parameter inside a function called at run time,
       so its other arm, the 4-row case list, is dead at 8 rows.
   * - the walk of the result order, ``if (squares == 4'd0)``
     - ``square_count`` gives at least 4 for every region at 8 rows (each
       64x16 region completes its four 16x16 squares), and the region number
       never passes 15, so a region without partitions exists only in the
       4-row build.

Added tests
-----------

The tests below were added for the mutants (``runs/mutants.rst``) and for the
specification's rule that a ready is 0 in the first cycle of its valid. With
them and the exclusions, only ``DONE_COUNT``'s carry is missed.

* ``+test=error_ref`` ends with 22 superblocks aborted by a reference error
  in fill beats 3 to 13 of region 1, each offset twice, with the results
  paused from each abort until the next superblock has nearly walked its
  region 0.
* ``+test=hold`` drops ``res_tready`` for one to eight cycles, in turn, before
  the second-last result of every region.
* A monitor fails a run when ``src_tready`` or ``ref_ready`` is 1 in the first
  cycle of its valid. It was seen to fail on a copy of the RTL whose source
  receiver opens ready without waiting for ``src_tvalid``: ``+test=stall
  +seed=1`` stopped with ``ERROR: src_tready in the first cycle of
  src_tvalid`` at cycle 40.
* The tile bench loads the shadow rows out of order and meets a write with a
  swap. It was seen to fail on two copies of ``ime_tile_source``: one whose
  row 7 gate is always open (``sum_col`` wrong from the first candidate, cycle
  34) and one whose swap takes the row being written (cycle 269).

Not covered or not run
----------------------

* ``DONE_COUNT``'s carry, as above.
* The 4-row build was not measured.
* Toggle coverage and coverage of the netlists are not part of the check and
  were not measured.
