Hold buffers at both levels
===========================

Release 1.0 routed the top with 6,510 hold buffers and the tile with 1,507,
counted by ``make cell-classes`` on ``6_final.odb`` of a rebuild of the
release commit (byte for byte the netlists and DEFs of run release-2). The
aims are at most 1,500 at the top and 750 in the tile. This record gives
the causes found by tracing every chain of hold buffers to its first driver
and its last load, the three changes, and the figures of runs hold-1 to
hold-3.

Causes
------

The trace of release 1.0's routed layouts sorted the buffers by the load
at the end of each chain:

.. list-table::
   :header-rows: 1

   * - Load
     - Top
     - Tile
   * - scan input fed from a flop behind another clock gate
     - 2,736
     - 1,258
   * - data input behind a port's input buffer (``ref_data``, ``src_tdata``)
     - 1,958
     - 238
   * - data input behind logic (plane minima and snapshots, reference lanes)
     - 1,368
     - 31

Scan chains were cut from stripes by location, so consecutive flops often
sat behind different clock gates, whose branches the tree balances only
coarsely. The port capture registers were clocked 22 to 52 ps after the
mean arrival that their minimum input delay of 0 counts from, and with the
5% derates a register's late clock stands about 55 ps after the mean's
early one at the slow corner. The paths behind logic were padded on the
placement and global-route estimates of the clock wires: on the routed
top, a minimum-to-snapshot path that had taken four buffers read +47 ps of
hold slack at FF and +137 ps at SS, and a ``ref_data`` bit with three read
+41 and +71 ps.

Changes
-------

* Scan chains are walked gate group by gate group, groups and flops in
  Hilbert-curve order, and cut at group boundaries where the 300-flop
  limit allows (``flow/scan_stitch.tcl``). The top has 142 gate groups and
  its chains step between groups 118 times; the tile has 37 and 31.
* Each clock gate of port capture registers is moved up the tree a level
  at a time until its latest register is 30 ps ahead of the mean, and a
  level that would put its earliest register more than 36 ps ahead is
  undone, to stay inside the port skew check's 37 ps
  (``flow/ime/macro_clocks.tcl``).
* The top's tree is built with a skew bound of 20 ps, so that the builder
  spends no skew on timing, and hold is no longer padded after the tree or
  after global routing: it is repaired once on the routed layout with
  extracted wires, at both levels (``tools/hooks/hold_repair.tcl``,
  ``tools/hooks/route_repair.tcl``).

Runs
----

Run hold-1 changed the scan chains alone, hold-2 added the port capture
clocks and the skew bound, hold-3 added routed-only hold repair. Each is a
full build from synthesis, at 6 threads but hold-2 at 4, with figures from
``make cell-classes`` and the flow's routed repair (``5_2_route.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - hold-1
     - hold-2
     - hold-3
   * - top hold buffers
     - 6,510
     - 6,409
     - 6,353
     - 1,967
   * - top setup repair buffers
     - 7,963
     - 7,863
     - 7,609
     - 8,017
   * - top clock-tree cells
     - 1,142
     - 797
     - 932
     - 794
   * - top routed cells
     - 61,465
     - 60,627
     - 60,914
     - 55,926
   * - tile hold buffers
     - 1,507
     - 352
     - 352
     - 320
   * - tile routed cells
     - 21,015
     - 19,817
     - 19,817
     - 19,786

In hold-3 the routed repair ends with setup +11.4 ps and hold +10.0 ps at
the top and +15.9 and +10.0 ps in the tile. Before the routed repair, the
routed top read hold -297.8 ps (the ``ctl_clk`` to ``clk`` toggles, whose
trees are built apart) and the tile -39.5 ps.

The hold-2 runs at 4 and 5 threads and a try with the tree built from LVT
buffers (mean latency 481 ps against 623 ps) gave 6,353 to 6,500 hold
buffers, so the shorter tree was not kept. A try that asked the tree
builder for the capture registers' lead as skew raised the top to 10,033
and was dropped.

Bank edge straps and a fourth attempt
-------------------------------------

Run merge-1 is hold-3's flow with the top's straps along the bank halos
(``runs/ir_margin.rst``), which moves the placement of the spine. The same
settings then gave 2,243 hold buffers at the top, against hold-3's 1,967,
with setup +11.9 ps and hold +10.1 ps after the routed repair. Traced by
load, 627 lay on the plane's minimum-to-snapshot paths, 514 on ``ref_data``
capture paths, 336 between the lane registers and the column registers of
``u_ref_in`` and 31 on ``src_tdata`` capture paths.

Not all of them come from the routed repair. The hook that keeps hold
repair out of the earlier stages (``-setup -hold_margin -1000``) still lets
the repair's hold step pad ends that miss: merge-1 holds 641 hold buffers
after the tree step and 879 after global routing. Traced by load, 545 of
the 879 lie on ``ref_data`` capture paths, 112 between the lane and column
registers of ``u_ref_in`` and 22 on ``src_tdata`` capture paths. The routed
repair adds the other 1,364.

A snapshot register loads its running minimum's register with no logic
between them, and the two sit behind gates whose branches part near the
root, so the derates ask for about 50 ps between them. The fourth attempt
moved each snapshot gate up the tree, like the port capture gates, until
its latest register was a set lead ahead of the earliest minimum register
that it loads from (the script was not kept):

.. list-table::
   :header-rows: 1

   * - Figure
     - merge-1
     - snap-1 (lead 45 ps)
     - snap-2 (lead 20 ps)
   * - snapshot gates moved
     - none
     - 4, two levels, 67 to 81 ps ahead of the mean
     - 3, one level, 28 to 44 ps ahead; the gate of 846 registers stays
   * - top hold buffers
     - 2,243
     - 2,791
     - 2,441
   * - of them on minimum-to-snapshot paths
     - 627
     - 32
     - 505
   * - top setup repair buffers
     - 8,038
     - 7,932
     - 7,870
   * - top clock-tree cells
     - 925
     - 925
     - 925
   * - top routed cells
     - 56,590
     - 57,006
     - 56,674
   * - setup / hold after the routed repair
     - +11.9 / +10.1 ps
     - +11.4 / -3.0 ps
     - +13.6 / +10.1 ps

Two levels up cleared the snapshot paths, but the hold moved on to the
paths that read the snapshots (191 buffers into ``u_result``'s store
groups, 99 into ``u_merge``) and the routed repair ended 3 ps short. One
level is all that the tree's steps allow within 45 ps of the mean, and the
largest snapshot gate's next level is already past that. The attempt was
dropped, and the release keeps merge-1's settings.

Skew by group
-------------

``make clock-groups`` reads a routed level at the slow corner with extracted
wires and gives, for each family of clock gates, the widest spread inside
one gate and the range of its pins against the mean of all clock pins. Run
on release 1.0's layouts (run release-2, mean 528.1 ps at the top) and on
release 1.1's (run release-3, mean 556.1 ps), the top reads:

.. list-table::
   :header-rows: 1

   * - Group
     - Spread in a gate, 1.0 / 1.1 (ps)
     - Against the mean, 1.0 (ps)
     - Against the mean, 1.1 (ps)
   * - ``clk`` without a gate (213 pins)
     - 54.1 / 37.9
     - -28.0 to +26.1
     - -9.1 to +28.8
   * - ``ref_data`` lane and skid capture
     - 11.6 / 9.1
     - -7.2 to +11.8
     - -31.0 to -0.3
   * - ``ref_data`` column registers
     - 22.6 / 5.8
     - -16.7 to +12.2
     - -11.2 to +29.7
   * - ``src_tdata`` capture
     - 25.0 / 14.5
     - -6.0 to +19.0
     - +9.5 to +24.1
   * - source registers of the tiles
     - 20.0 / 13.4
     - -25.2 to +18.8
     - -13.2 to +20.0
   * - running minima (60 gates)
     - 28.1 / 9.1
     - -13.3 to +31.9
     - -6.0 to +15.9
   * - snapshots (4 gates)
     - 14.3 / 20.0
     - -7.2 to +24.2
     - -1.7 to +18.3
   * - plane stages and row words
     - 20.6 / 9.6
     - -11.3 to +27.5
     - -4.4 to +20.2
   * - merge
     - 42.9 / 16.7
     - -14.5 to +37.8
     - -10.9 to +16.4
   * - results
     - 11.0 / 7.7
     - -9.5 to +18.5
     - -3.7 to +16.0
   * - bank macros
     - 0 / 0
     - -115.2 to -53.2
     - -98.3 to -58.2
   * - tile clock pins
     - 0 / 0
     - -233.9 to -219.4
     - -241.0 to -218.0

Inside a gate the spread fell in every large group but the snapshots, and
the plane's and merge's gated branches now stand within -11 to +20 ps of
the mean, against -15 to +38 ps. The ``ref_data`` capture registers moved
ahead of the mean as intended. The ``src_tdata`` capture gate did not move,
because its next level would have put its earliest register past 36 ps at
placement, and on the routed layout its registers stand 9.5 to 24.1 ps
after the mean, so that group misses the aim of being clocked at or before
it. In the tile (mean 241.3 and 240.7 ps) every group stayed within -7.9 to
+7.5 ps of the mean, and the widest spread inside a gate went from 10.3 to
13.4 ps.

What limits the top
-------------------

The release misses the top's aim of 1,500 with 2,243 (merge-1). Hold-3
took 1,967, and of a 5-thread build of the same
settings, which took 1,507, about 680 buffers lay on the ``ref_data`` and
``src_tdata`` capture paths, 370 on the plane's minimum-to-snapshot paths
(the snapshot gate drives all 60 minima's snapshots and its branch stands
about 50 ps after the minima's at FF), and the rest on the ``ctl_clk`` to
``clk`` toggles and small groups. The port paths are bounded by the port
skew check: a capture register can stand at most 37 ps ahead of the mean,
and the derates alone ask for about 55 ps.

Tile sign-off
-------------

The whole sign-off of hold-3's tile (``signoff run signoff/ime_tile.toml
-j 4``) passed 27 checks and failed one::

  FAIL  record       19 of 20 items passed, 0 s
  figures: ... cell_area_um2=3417.2 ... power_mw=14.892 period_ns=0.7407
  setup_slack_ns=0.022656 hold_slack_ns=0.009215 ...

The record item is the cell area, 3,417.2 um2 against release 1.0's 3,509.1
in ``runs/signoff.csv``, so the next whole run with ``--record`` must write
the record anew. The tile's drop at full load is 0.215% on VDD and VSS
(limit 0.3%). The top now counts each tile at this run's 14.892 mW
(``signoff/ime.power.toml``).

Not checked
-----------

Runs hold-1 to hold-3 were judged by the flow's own reports and by
``signoff run --only routing,slack,clocks`` on a 5-thread build of
hold-3's settings before its tile took the routed repair: the tile passed
routing (6 of 6), slack (30 of 30) and clocks (10 of 10), and the top
passed slack (42 of 42) and routing (6 of 6). CI's checks ran on hold-3
itself. No whole sign-off run, power or drop run was made on the top of
hold-3. Release 1.1 (run release-3, ``runs/release.rst``) is the whole
sign-off of merge-1's settings. The experiments snap-1 and snap-2 were
judged by the flow's reports and ``make cell-classes`` alone.
