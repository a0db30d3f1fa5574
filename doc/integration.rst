Nadorite-IME integration guide
==============================

Nadorite-IME is a hard block, ``ime``, of 475.2 x 297.0 um. It holds eight
hardened tiles (``ime_tile``, 105.30 x 53.73 um each) in two rows of four and
eight ``fakeram7_256x256`` bank macros in the spine between the rows. It sits
between the fetch unit, which sends the source superblock, and the reference
cache, which sends the search area, and its results go to the mode decision.
You program it over AXI4-Lite. The stream formats, the result format and the
registers are given in the interface specification, and the layout in the
plan (Floorplan).

Changes in the third ECO
------------------------

The third ECO mends the top's RTL where a source error taken at the edge at
which an AXI4-Lite reset ends set ``STATUS.aborted`` without
``STATUS.src_error`` (``runs/eco_event.rst``). It is made on the routed top
of the second ECO, and the tile is unchanged. For chip integration:

* A source error sets ``STATUS.src_error`` and ``STATUS.aborted`` together,
  or at the end of an AXI4-Lite reset neither. Its ``src_error`` bit reaches
  ``STATUS`` one ``clk`` cycle later than before, with its ``aborted``.
* Ports, pin places, the outline, the supply straps and the tiles are
  unchanged, and no start cell moved. The GDS, netlist and parasitics
  differ, so take every hand-off view. ``ID`` still reads version 0x02.
* One flop joins scan chain 179, which no longer inverts (see Scan). The
  scan ports are unchanged, and the scan patterns of the hand-off are those
  of the new netlist.

Changes in the second ECO
-------------------------

The second ECO mends the top's RTL where aborts, stream errors and core
resets lost superblocks or events (``runs/eco_abort.rst``). It is made on
the routed top of release 1.3, and the tile is unchanged. For chip
integration:

* After an abort, a superblock whose first beats are both taken after the
  abort's edge is walked. Before, one whose reference first beat was taken
  one edge after it was taken as if seeking and lost.
* A first beat that makes an error of its own is kept for the next
  superblock also when the abort command or the other stream's error acts at
  the same edge (interface specification, Alignment, errors and aborts).
* A core reset no longer undoes an event taken before it. ``DONE_COUNT``,
  ``LAST_TAG``, ``STATUS.src_error`` and ``STATUS.aborted`` record a
  completion or a source error whose beat was taken before ``rst_n`` fell.
* Ports, pin places, the outline, the supply straps and the tiles are
  unchanged, and no start cell moved. The GDS, netlist and parasitics
  differ, so take every hand-off view. ``ID`` still reads version 0x02.
* Two flops join scan chain 179 (see Scan). The scan ports are unchanged,
  and the scan patterns of the hand-off are those of the new netlist.

Changes in release 1.3
----------------------

Release 1.3 is release 1.2's design with its stuck-at scan test. The RTL,
the constraints, the layout and every view but the new test files are
release 1.2's. For chip integration:

* The hand-off adds the scan patterns and their coverage reports in
  ``build/handoff/test`` (see Scan test): the chain test, 4,096 random and
  1,939 top-off patterns for the flat block, 17.993 ms at 100 MHz, with a
  test coverage of 99.19% (run stuck-at-4, ``runs/stuck_at.rst``).
* The test needs nothing beyond the scan ports, the clocks and the resets
  held released. It does not test the bank macros.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with a functional ECO on the top's routed layout
(``runs/eco.rst``). The tile is unchanged. For chip integration:

* A new read-only register, ``REF_WAIT_COUNT`` at offset 0x14 on
  ``ctl_clk``, counts the ``clk`` cycles in which the walk waits for a
  reference beat (interface specification, Registers and Reference wait
  count). A core reset clears it; the control reset does not. Software that
  read 0x14 in release 1.1 got SLVERR and 0; a read now answers OKAY with
  the count, and a write answers OKAY and changes nothing. Every other
  address answers as in release 1.1.
* ``ID`` bits 15:8 read 0x02.
* Ports, pin places, the outline, the supply straps and the bump feed points
  are those of release 1.1, and the tiles are the same cells. Inside the top,
  the ECO added cells in free sites and rerouted their nets, and no other
  cell moved. Take every hand-off view of release 1.2 (GDS, LEF, Liberty,
  netlist, SPEF, SDC): the GDS, netlist and parasitics differ from 1.1's.
* The reference wait counter and its reset register add 34 flops to scan
  chain 179 (see Scan). The scan ports are unchanged.
* Test programs that check the ID or the unmapped-address answer at 0x14
  need the new values.

Ports
-----

Every functional port sits on M5 along the south edge. The scan ports sit on
M4 along the west and east edges, and the north edge has none.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
   * - source stream (AXI4-Stream)
     - ``src_tdata[127:0]``, ``src_tuser[4:0]``, ``src_tlast``,
       ``src_tvalid`` in, ``src_tready`` out
     - ``clk``
   * - reference stream (valid/ready)
     - ``ref_data[511:0]``, ``ref_first``, ``ref_tag[3:0]``, ``ref_valid``
       in, ``ref_ready`` out
     - ``clk``
   * - result stream (AXI4-Stream)
     - ``res_tready`` in, ``res_tdata[63:0]``, ``res_tlast``, ``res_tvalid``
       out
     - ``clk``
   * - control (AXI4-Lite)
     - ``ctl_aw*``, ``ctl_w*``, ``ctl_b*``, ``ctl_ar*``, ``ctl_r*``, 8-bit
       addresses and 32-bit data
     - ``ctl_clk``
   * - clocks
     - ``clk``, ``ctl_clk``
     -
   * - resets
     - ``rst_n``, ``ctl_rst_n``, active low
     - asynchronous assertion
   * - scan
     - ``scan_en``, ``scan_in[199:0]`` in, ``scan_out[199:0]`` out
     - ``clk`` and ``ctl_clk``

Port order
~~~~~~~~~~

The south edge follows the reference cache's lane order, which is frozen
with the RTL. ``flow/orders.tcl`` writes it into ``flow/port_order.txt``, and
``flow/ime/floorplan.tcl`` spreads each group evenly over its stretch of the
edge. Each reference lane ``c`` (``ref_data[128c+127:128c]``) lies under tile
column ``c``, the column whose tiles search with that lane. Lanes 1 and 2 and
the middle group share the stretch under the two middle columns. Within a
group the ports run west to east in the order listed, each bus from bit 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, west to east
     - x (um)
     - Pitch (um)
   * - lane 0
     - ``ref_data[0]`` to ``ref_data[127]``
     - 11.2 to 115.7
     - 0.82
   * - lane 1
     - ``ref_data[128]`` to ``ref_data[255]``
     - 127.1 to 176.6
     - 0.39
   * - source
     - ``src_tdata``, ``src_tuser``, ``src_tlast``, ``src_tvalid``,
       ``src_tready``
     - 177.0 to 229.6
     - 0.39
   * - reference control
     - ``ref_first``, ``ref_tag``, ``ref_valid``, ``ref_ready``
     - 230.0 to 232.3
     - 0.39
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ctl_clk``, ``ctl_rst_n``
     - 232.7 to 233.9
     - 0.39
   * - result
     - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``res_tready``
     - 234.3 to 260.0
     - 0.39
   * - control
     - write address, write data, write response, read address and read
       data channels, each bus ahead of its handshake
     - 260.4 to 298.2
     - 0.39
   * - lane 2
     - ``ref_data[256]`` to ``ref_data[383]``
     - 298.6 to 348.1
     - 0.39
   * - lane 3
     - ``ref_data[384]`` to ``ref_data[511]``
     - 359.5 to 464.0
     - 0.82

The places are the pin centres of the routed top (``build/ime/final/ime.def``)
and match the hand-off LEF. The west edge carries ``scan_en`` and 200 scan
ports, and the east edge 200, from y = 11.5 to 290.9 um at a 1.40 um pitch
(see Scan). The tile's 401 pins follow ``flow/lane_order.txt`` along its
south edge. You need that order only if you rebuild the top.

Port budgets
~~~~~~~~~~~~

The constraints (``constraints/ime.sdc``) give each interface one delay for
its inputs and outputs, which your side may use. The minimum delay of every
port is 0. Each delay counts from the clock as it reaches the block's
registers, because the constraints take a register nearest the mean clock
arrival as the reference point. Balance the chip's clock so that your
registers at these ports are clocked with the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay in and out (ps)
     - Share of the period
     - Left to the block (ps)
   * - source stream
     - ``clk``, 740.7 ps
     - 300
     - 40.5%
     - 440.7
   * - reference stream
     - ``clk``
     - 370
     - 50.0%
     - 370.7
   * - result stream
     - ``clk``
     - 330
     - 44.6%
     - 410.7
   * - control
     - ``ctl_clk``, 1,481.4 ps
     - 800
     - 54.0%
     - 681.4
   * - scan, ``func`` mode
     - ``clk``
     - 370, hold only
     - 50.0%
     -
   * - every port, ``shift`` mode
     - both clocks at 10 ns
     - 2,000
     - 20%
     - 8,000

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving each input, a
``BUFx4_ASAP7_75t_R`` driving each clock and 5 fF on each output. In ``func``
the constraints check no setup from ``scan_en`` and ``scan_in`` and none to
``scan_out``, because ``scan_en`` is 0 in every functional cycle. Hold stays
checked on them. The resets have no input delay. Each is bounded by one
period of its own clock from the port to its synchronizer and has no hold
check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 1.35 GHz (740.7 ps)
     - 100 MHz
     - everything but the AXI4-Lite registers
   * - ``ctl_clk``
     - 675 MHz (1,481.4 ps)
     - 100 MHz
     - AXI4-Lite registers (``ime_csr``)

Derive ``ctl_clk`` from ``clk`` by dividing by 2 outside the block. The
constraints define both clocks with a rising edge at time 0, so every rising
edge of ``ctl_clk`` meets a rising edge of ``clk`` at the pins, and they time
the two as one synchronous pair without synchronizers. Which ``clk`` edge
meets ``ctl_clk`` does not matter to the block. The uncertainty is 22 ps for
setup and 8 ps for hold on every clock and between the two, with 5% on-chip
variation. Any skew that you add between the two pins comes out of that
margin. In ``shift`` both clocks run at 100 MHz in phase.

Resets
------

Each clock has its own reset. A reset asserts at once and is released in its
own clock through two synchronizer stages. While a domain is in reset its
ports accept nothing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles (5.93 ns)
     - Drops every superblock in flight and all unsent results, without an
       error. The registers keep their values and ``STATUS.core_reset``
       reads 1. ``src_tready``, ``ref_ready`` and ``res_tvalid`` are 0.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles (5.93 ns)
     - Clears the registers and any AXI4-Lite transfer in flight. The engine
       goes on, and events during the reset are not counted. The AXI4-Lite
       readies and valids are 0.

At power-up every register is unknown. Assert both resets, start both
clocks, and release neither reset until both have been asserted for their
minimum lengths. A domain that runs
before its own first reset can send the other false commands or events,
which would show in ``STATUS``, ``DONE_COUNT`` and ``LAST_TAG``. After that
first reset you may assert either reset alone, at any time and in either
order, because a reset of one domain creates no command or event in the
other. A reset ends at the third rising edge of its own clock after its pin
rises (two synchronizer stages and a register), and each port may accept a
transfer from the next cycle on.

A core reset does not reach the fetch unit or the reference cache. You can
reset them with the core or let them go on. The block drops beats until the
next first beats whose tags agree, and it never pairs one superblock's source
with another's reference.

Operation
---------

Send the source of a superblock as 1,024 beats, region by region in walk
order, with ``src_tuser[0]`` and the superblock's tag on the first beat and
``src_tlast`` on the last. The reference cache sends the same superblock's
reference beats in the order of the interface specification, with
``ref_first`` and the same tag on the first beat. Use a new tag for each
superblock (a count modulo 16 will do).

The source may run one region ahead of the reference. Keep the source stream
valid to avoid stalls at region boundaries, and keep ``ref_valid`` high
through a superblock. At one reference beat per cycle a superblock takes
16,864 cycles, against the specification's 17,500. Each stream's ready is 0
in the first cycle of valid after a cycle without it. A stream that drops its
valid therefore loses one cycle when it resumes.

Hold ``res_tready`` high to take the results at the block's rate. A region
gives at most 260 results over the next region's 1,054 cycles, so one beat in
four suffices on average. If you stop the result stream, the block finishes
the current region's walk and then waits at the region's last candidate, and
no result is lost. The reference port takes one beat past that candidate,
the first fill beat of the next region, before ``ref_ready`` falls.

A misplaced marker on either stream aborts the superblock in progress, sets
``STATUS.src_error`` or ``STATUS.ref_error`` and ``STATUS.aborted``, and you
see a prefix of that superblock's results without ``res_tlast``. Read
``DONE_COUNT`` and ``LAST_TAG`` to see which superblocks completed. Write 1 to
``COMMAND.abort`` to drop the current superblock yourself, for example after
a seek in the stream.

Scan
----

Scan is full, with muxed scan flops, and each chain holds flops of one clock
and edge. There are 200 chains. Chain ``20n + j`` is chain ``j`` of tile
``n``, and chains 160 to 199 are the top's own. The lengths below are those
of the chain files of the routed tile
(``build/ime_tile/flow/results/asap7/ime_tile/base/scan_chains.txt``) and of
the third ECO's top (``build/ime_eco3/final/scan_chains.txt``), listed by
``scripts/chain_lengths.py`` from the build of run eco3-1. The longest chain
holds 297 flops, against a limit of 300.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
     - Inverts
   * - ``20n + 0``
     - ``clk`` (rise)
     - 279
     - yes
   * - ``20n + 1``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 2``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 3``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 4``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 5``
     - ``clk`` (rise)
     - 256
     - no
   * - ``20n + 6``
     - ``clk`` (rise)
     - 280
     - no
   * - ``20n + 7``
     - ``clk`` (rise)
     - 256
     - no
   * - ``20n + 8``
     - ``clk`` (rise)
     - 290
     - no
   * - ``20n + 9``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 10``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 11``
     - ``clk`` (rise)
     - 280
     - no
   * - ``20n + 12``
     - ``clk`` (rise)
     - 279
     - yes
   * - ``20n + 13``
     - ``clk`` (rise)
     - 236
     - no
   * - ``20n + 14``
     - ``clk`` (rise)
     - 276
     - no
   * - ``20n + 15``
     - ``clk`` (rise)
     - 271
     - yes
   * - ``20n + 16``
     - ``clk`` (rise)
     - 286
     - no
   * - ``20n + 17``
     - ``clk`` (rise)
     - 286
     - no
   * - ``20n + 18``
     - ``clk`` (rise)
     - 285
     - yes
   * - ``20n + 19``
     - ``clk`` (rise)
     - 286
     - no
   * - 160
     - ``clk`` (rise)
     - 256
     - no
   * - 161
     - ``clk`` (rise)
     - 259
     - yes
   * - 162
     - ``clk`` (rise)
     - 276
     - no
   * - 163
     - ``clk`` (rise)
     - 256
     - no
   * - 164
     - ``clk`` (rise)
     - 286
     - no
   * - 165
     - ``clk`` (rise)
     - 279
     - yes
   * - 166
     - ``clk`` (rise)
     - 268
     - no
   * - 167
     - ``clk`` (rise)
     - 267
     - yes
   * - 168
     - ``clk`` (rise)
     - 271
     - yes
   * - 169
     - ``clk`` (rise)
     - 267
     - yes
   * - 170
     - ``clk`` (rise)
     - 260
     - no
   * - 171
     - ``clk`` (rise)
     - 279
     - yes
   * - 172
     - ``clk`` (rise)
     - 289
     - yes
   * - 173
     - ``clk`` (rise)
     - 276
     - no
   * - 174
     - ``clk`` (rise)
     - 267
     - yes
   * - 175
     - ``clk`` (rise)
     - 267
     - yes
   * - 176
     - ``clk`` (rise)
     - 269
     - yes
   * - 177
     - ``clk`` (rise)
     - 277
     - yes
   * - 178
     - ``clk`` (rise)
     - 262
     - no
   * - 179
     - ``clk`` (rise)
     - 250
     - no
   * - 180
     - ``clk`` (rise)
     - 268
     - no
   * - 181
     - ``clk`` (rise)
     - 271
     - yes
   * - 182
     - ``clk`` (rise)
     - 267
     - yes
   * - 183
     - ``clk`` (rise)
     - 274
     - no
   * - 184
     - ``clk`` (rise)
     - 273
     - yes
   * - 185
     - ``clk`` (rise)
     - 289
     - yes
   * - 186
     - ``clk`` (rise)
     - 234
     - no
   * - 187
     - ``clk`` (rise)
     - 238
     - no
   * - 188
     - ``clk`` (rise)
     - 217
     - yes
   * - 189
     - ``clk`` (rise)
     - 256
     - no
   * - 190
     - ``clk`` (rise)
     - 297
     - yes
   * - 191
     - ``clk`` (rise)
     - 260
     - no
   * - 192
     - ``ctl_clk`` (rise)
     - 100
     - no
   * - 193
     - ``clk`` (rise)
     - 279
     - yes
   * - 194
     - ``clk`` (rise)
     - 297
     - yes
   * - 195
     - ``clk`` (rise)
     - 250
     - no
   * - 196
     - ``clk`` (rise)
     - 259
     - yes
   * - 197
     - ``clk`` (rise)
     - 242
     - no
   * - 198
     - ``clk`` (rise)
     - 297
     - yes
   * - 199
     - ``clk`` (rise)
     - 297
     - yes

Each tile holds 5,502 scan flops in its 20 chains and the top 10,546 in its
40, for 54,562 in the block. A chain inverts when its
length is odd, because each link joins a flop's inverted output to the next
scan input through buffers only (scan flush record, ``runs/scan_flush.rst``).

Each chain's ``scan_in`` and ``scan_out`` sit side by side, beside the tile
or the part of the spine whose flops the chain holds. From south to north the
edges carry:

.. list-table::
   :header-rows: 1

   * - Edge
     - Chains, south to north
   * - west
     - tile 4 (80 to 99), ``scan_en``, tile 5 (100 to 119), top 160 to 179,
       tile 0 (0 to 19), tile 1 (20 to 39)
   * - east
     - tile 7 (140 to 159), tile 6 (120 to 139), top 180 to 199, tile 3 (60 to
       79), tile 2 (40 to 59)

To shift, hold ``scan_en`` at 1 for the whole shift and run both clocks at
100 MHz in phase. Every clock gate of the block is open while ``scan_en`` is
1. In every functional cycle ``scan_en`` must be 0. The constraints time
``scan_en`` only at the shift rate, in ``shift`` mode. Switch it only while
the clocks run at 100 MHz. Capture at 1.35 GHz after a change of ``scan_en`` is
not timed. The scan flush shifted random patterns through every chain with
``scan_en`` at 1, the resets released and all other inputs at 0, and passed
20 of 20 chains in the routed tile (run release-4, ``runs/scan_flush.rst``)
and 200 of 200 in the block with the third ECO's top (run own-eco3-1,
``runs/eco_event.rst``).

Scan test
---------

The hand-off carries the block's stuck-at scan test, for the flat block and
for the tile alone: ``build/handoff/test/flat_scan_patterns.txt.gz`` and
``tile_scan_patterns.txt.gz``, each with its coverage report
(``flat_coverage.txt``, ``tile_coverage.txt``). ``make handoff`` writes
them and ``make check-handoff`` reads each back whole. The procedure, the
fault model and the pattern generation are in the plan (Scan test), and the
figures in ``runs/stuck_at.rst``. Use the flat file for the block. The tile
file treats the tile's ports as the tester's and serves only a tile on its
own.

Each pattern is applied as follows, at a shift period of 10 ns:

1. Set the data inputs to the pattern's ``pi`` values and hold them through
   the pattern, with the ``hold`` inputs (``rst_n`` and ``ctl_rst_n`` of
   the block) at their values and ``scan_en`` at 1.
2. Shift ``shift`` cycles. In cycle m, drive bit m of chain c's ``load`` on
   ``scan_in[c]`` and give one rising edge of ``clk`` and ``ctl_clk`` together.
3. Set ``scan_en`` and every ``scan_in`` to 0, strobe the outputs and compare
   them with ``po`` where its mask is 1, then give one rising edge of ``clk``
   and ``ctl_clk`` together.
4. Set ``scan_en`` to 1 and shift ``shift`` cycles. In cycle m, strobe
   ``scan_out[c]`` before the edge and compare it with bit m of chain c's
   ``unload`` where its mask is 1.

A tester overlaps step 4 with the next pattern's step 2. Pattern 0 is the
chain test: ``scan_en`` stays 1 for ``2 x shift`` cycles, and in cycle m you
drive load bit m, strobe and compare unload bit m, then shift. It has no
capture and no ``po`` line.

The file is text. A line starting with ``#`` is a comment.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``level L``, ``shift S``, ``chains C``, ``inputs I``, ``outputs O``, ``patterns P``
     - the level, the shift length (the longest chain) and the counts
   * - ``clock NAME``, ``scan_enable NAME``, ``hold NAME VALUE``
     - a clock port, the scan enable, and an input held at VALUE through the
       whole test (the resets)
   * - ``input k NAME``
     - data input k, a port bit such as ``ref_data[511]``; bit k of ``pi``
   * - ``output k NAME``
     - compared output k; bit k of ``po``
   * - ``chain c SCAN_IN SCAN_OUT LENGTH``
     - chain c, its ports and its number of flops
   * - ``pattern n KIND``
     - pattern n, KIND ``chain``, ``random`` or ``topoff``
   * - ``pi HEX``
     - the data inputs' values
   * - ``load c HEX``
     - bit m is ``scan_in[c]`` in shift cycle m
   * - ``po VALUE MASK``
     - the outputs' values at the capture strobe, compared where MASK is 1
   * - ``unload c VALUE MASK``
     - bit m is ``scan_out[c]`` in unload cycle m, compared where MASK is 1

HEX, VALUE and MASK are hexadecimal numbers, most significant digit first,
in which bit m is the bit of weight 2^m. A mask is 0 where the good value is
unknown, which is where it depends on the bank macros' read data, and in the
cycles of a chain shorter than the shift length that show the next load.
The scan inputs are driven by the ``load`` records, and every other input
port is listed.

The capture runs at the shift rate, 10 ns after ``scan_en`` falls, so the
test is a stuck-at test and screens no delay faults. It loads no memory
contents, so the bank macros are not tested by it. A memory test of the
macros, transition and small-delay faults and IDDQ are not covered.

Supply
------

The block is fed from a bump array over its whole area. The bumps stand at a
50 um pitch in 10 columns and 6 rows, centred on the die, at x = 12.6 + 50i um
and y = 23.5 + 50j um (``i`` = 0 to 9, ``j`` = 0 to 5). Bump ``(i, j)`` is VDD
when ``i + j`` is even and VSS when it is odd, like a chessboard. The bump at
(12.6, 23.5) is VDD, and there are 30 of each. The grid is drawn for
these places (``flow/ime/pdn.tcl``). Place the block unmirrored, with its
origin on your bump grid at that offset. A mirrored block would put each
VDD bump where its grid expects VSS.

The floorplan gives the block no supply pins, because sign-off feeds its
grid at the bumps. The hand-off LEF therefore gets them on its M9 straps:

.. list-table::
   :header-rows: 1

   * - View
     - Net
     - Pins
   * - ``ime.lef``
     - VDD, VSS
     - the M9 straps of the mesh, 1.5 um wide, a VDD and a VSS strap in
       every 5.0 um across the die
   * - ``ime_tile.lef``
     - VDD, VSS
     - horizontal M6 straps, 0.288 um wide, from x = 1.08 to 104.2 um, a VDD
       and a VSS strap in every 2.7 um

The figures come from the hand-off of ``runs/handoff.rst``.

Power grid
~~~~~~~~~~

The cell rows have followpin rails on M1 and M2. In the top's spine, straps
of each net run on M5 (0.12 um) at 5.4 um and on M6 (0.288 um) and M7
(0.544 um) at 10.8 um. M8 and M9 carry power alone as a mesh: a VDD and a VSS
strap of 1.5 um in every 5.0 um on each layer, so each net has 30% of both
layers. Over each tile M7 keeps the 10.8 um pitch from the tile, with a VDD
and a VSS strap beside the tile's centre line, and meets the tile's M6
supply pins. Over each bank macro, M5 and M6 straps at 5.4 um join the
macro's M4 pins to M7. Along the bank macros' halos a VDD and VSS pair of M6
straps runs below the bank row and a pair of M5 straps beside each macro's
west and east halo, so that the cells next to a halo are fed from both
sides. The tile's own grid has M5 and M6 straps at 2.7 um.
The derivation is in the plan's "Power grid" section.

Each bump feeds the mesh at 24 points under its 16 um pad, listed in
``signoff/ime.power.toml`` (``make check-power-sources`` holds the grid
step to them). Static IR drop at full load, from the sign-off drop check of
run signoff-eco3-1 on the tile and the third ECO's top, is 0.215% of 0.7 V
in the tile (VDD) and 1.399% at the top (VSS). At 1.25 times full load against 0.63 V (``make ir-maps``) that is
0.298% against the tile's 0.375% and 1.943% against the top's 2.625%, 2.241%
of the 3% together. The figures are estimates, because the
bank macros' power rests on their typical-only view.

Power
-----

The power figures are those of the sign-off power check on the routed
netlists with extracted parasitics (``make power-ratios``,
``runs/power.rst``). They are taken at TT (0.7 V, 25 C) with zero-delay
activity from each level's own testbench, and they count the block's
standard cells without the bank macros, as the specification's ratios ask.
The block's figure is the top's own cells plus eight times the tile.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top cells (mW)
     - Tile (mW)
     - Block cells (mW)
     - Of full load
     - Limit
     - Block with bank macros (mW, estimate)
   * - full load
     - 36.71
     - 14.89
     - 155.85
     -
     -
     - 163.3
   * - half rate
     - 20.24
     - 7.71
     - 81.91
     - 52.56%
     - 60%
     - 86.2
   * - idle, clocks running
     - 2.84
     - 0.31
     - 5.34
     - 3.43%
     - 15%
     - 6.5

The figures come from ``make power-ratios`` in run own-eco3-1, on the
routed tile and the third ECO's top (``runs/eco_event.rst``). The last column adds the
bank macros at the specification's estimate, 3.0 mW when enabled every
cycle and 0.15 mW when disabled, at their duties: 30.4% for each lo macro and
24.3% for each hi macro at full load (7.44 mW for the eight), half of that
at half rate (4.32 mW) and none at idle (1.20 mW). The derivation of the
duties is in ``signoff/ime.power.toml``.

Full load is two back-to-back superblocks on pseudo-random content, with
the window on the second. Half rate is one superblock every two superblock
times, with the window over one whole period. At idle the clocks run and
nothing is sent. The tile bench keeps the tile's clock running at idle,
while the top stops a tile's clock when it has no work, so the block's idle
figure errs high by up to the tiles' 2.5 mW.

With the tiles at their own full-load power (14.892 mW each, the tile's
whole run) and the bank macros at their Liberty power, the sign-off power
check of run signoff-eco3-1 gives 165.77 mW for the whole block at full
load at TT, of which 9.92 mW are the bank macros. Their Liberty view thus gives more than the specification's
7.44 mW. The bank macros' figures rest on their typical-only view or on the
specification's estimate, so every figure that includes them is an
estimate.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/ime``
and ``build/handoff/ime_tile`` from the routed databases, the top's from the
third ECO's top (``build/ime/flow/results/asap7/ime/eco3``), and
``make check-handoff`` reads each back against the DEF and the netlist
(``runs/handoff.rst``). You need the tile's views only to rebuild the top.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners or modes
   * - layout
     - ``LEVEL.gds``
     -
   * - abstract
     - ``LEVEL.lef``
     -
   * - netlist, with the scan chains
     - ``LEVEL.v``
     -
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - one file a corner
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one file a mode
   * - scan test, in ``build/handoff/test``
     - ``flat_scan_patterns.txt.gz``, ``tile_scan_patterns.txt.gz``,
       ``flat_coverage.txt``, ``tile_coverage.txt``
     - the flat block, and the tile alone (see Scan test)

Each Liberty view is written in a session of its own corner, with only that
corner's libraries, from a copy of the constraints without their
``set_driving_cell`` lines. The views leave the port's source latency out of
their arcs. ASAP7's extraction rules hold one model, so the three SPEF files
of a level are the same. The SDC files are written on the routed database at
the slow corner. The top's GDS holds an empty ``fakeram7_256x256`` cell,
because the kit has no layout for the bank macros. The chip's DRC and LVS
need a layout of the macro in its place.

In run own-eco3-1 both levels' views passed all 16 checks of
``make check-handoff`` (``runs/eco_event.rst``), the top's read from the
third ECO's top.

Crosstalk
~~~~~~~~~

Release 1.3's layouts were timed with crosstalk by the project's own
analysis (the plan's "Signal integrity" section, ``runs/crosstalk.rst``).
Each level was extracted with its couplings by net pair, as sign-off
extracts it, and timed in every mode at SS, TT and FF with each coupling
grounded at twice its value on the late side and at none on the early side
wherever the victim's and the neighbour's switching windows meet. A net's
window runs from its earliest to its latest arrival plus its slew, taken
from the timing without crosstalk. At the ports the windows come from the
budgets (see Port budgets): an input switches from its minimum input delay
to its maximum, counted from the quiet clock of its reference register, and
the budgets themselves do not move with the block's own clock crosstalk.
Clock nets are taken to meet every neighbour that switches.

The hand-off SPEF files carry the couplings by net pair (147,198 coupling
entries in the tile's and 2,097,648 in the top's), so that the chip's
timing can redo crosstalk with its own windows. They come from the layout
tool's extraction; ``make crosstalk`` writes sign-off's extraction of each
level, which the analysis reads, in ``build/crosstalk/spef``.

The block uses every layer of the kit: M1 to M7 for its signals and M8 and
M9 for its VDD and VSS mesh, so no chip route can cross it, and the
analysis assumes none. A chip route beside the block's edge couples only to
the block's port wires, whose windows the budgets give. The analysis
extracts each level against the other's abstract, so the couplings between
the top's wires over the tiles and the tiles' M6 wires are not in either
file.

The released layouts do not meet the aim of zero slack with crosstalk: at
SS the top misses by 149 ps in setup and 78 ps in hold, and the tile by
5.9 ps and 14 ps. Treat the quiet sign-off slacks of release 1.3 (top +16.2
ps setup and +7.1 ps hold) as the margins left before crosstalk, not after
it. Release 1.4 will carry the fixes. Its fixed tile meets the aim in the
window view at every corner with +6.8 ps of setup and +5.3 ps of hold left
at worst (run xtalk-2), and signs off with +36.8 ps of setup and +10.332 ps
of hold; its fixed top still misses the aim, by 67.1 ps in setup at SS and
14.9 ps in hold at FF (``runs/crosstalk.rst``, Slack after the fixes).

Estimates
~~~~~~~~~

These figures rest on estimates and not on a model of the real part:

* The bank macros' Liberty view is typical only (TT, 0.7 V, 25 C), and every
  corner uses it. The constraints derate its delays by 10% either way.
* The bank macros' power is the specification's estimate (3.0 mW when enabled
  every cycle, 0.15 mW when disabled), weighted by the macros' enable duty at
  full load and added on top of their Liberty power, which counts the macros
  twice and errs high. It enters the whole block's 177.87 mW and the IR
  drop, and it is not part of the ratios.
* Every tile in the top's power and IR runs draws the power of ``u_tile_0``.

Not yet measured
----------------

* Power at the slow corner (SS, 0.63 V, 100 C), and the half-rate ratio at
  that corner.
* Current density in the grid, for which ASAP7's LEF gives no limits.
* Transition and small-delay fault coverage, and a memory test of the bank
  macros.
