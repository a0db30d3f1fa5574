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

What limits the top
-------------------

The top misses its aim of 1,500 with 1,967. Of a 5-thread build of the same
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
itself. No whole sign-off run, power or drop run has been made on the
top of hold-3, and the skew of each gate group was not tabulated.
