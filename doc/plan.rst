Nadorite-IME plan
=================

Nadorite-IME is the integer motion-estimation engine of one AV1 encoder pipe,
built for ASAP7 at 1.35 GHz at the SS corner (0.63 V, 100 C). It searches
1,024 integer vectors for each 128x128 superblock and reports the smallest SAD
and its vector for all 3,401 block-shape instances, and 340 T-shaped partition
sums. The ports, the stream orders and the registers are given in the
interface specification (``doc/interface.rst``). This page describes how the
block is built.

The block has two levels. The hardened tile ``ime_tile`` is placed eight
times. The top ``ime`` holds the tiles, the top logic and eight
``fakeram7_256x256`` macros.

Data flow
---------

A superblock is walked as 16 regions of 64x16 pixels (``SOURCE_ROWS`` = 8).
Each region is cut into eight 16x8 slices, one per tile. For every region the
sequencer takes 1,054 reference beats: 16 fill columns, 1,008 horizontal
steps and 15 vertical steps of two row beats each. That is 16,864 cycles a
superblock against the bound of 17,500, a margin of 3.6%.

Each tile keeps a 16x8 reference window, which is the reference block at the
current vector. For every candidate it takes 128 absolute differences, sums
them into eight 4x4 atoms, forms the 21 shape sums inside its slice and keeps
21 running minima. It also returns its four 4x8 column sums, because every
shape that spans tiles is a union of those columns.

The top merge builds the 35 shapes that span tiles inside a region. The
partial plane holds, for every candidate, the sums of shapes that span
regions until their last region arrives. The top keeps up to 60 running
minima a region. At the end of a region all minima are copied into
snapshots, and the result unit streams them out during the next region.

Tile
----

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the top, active low
   * - ``src_pixels``
     - in
     - 128
     - one source row of the slice, pixel ``p`` in bits ``8p+7:8p``
   * - ``src_write``, ``src_row``
     - in
     - 1, 3
     - write ``src_pixels`` into shadow row ``src_row``
   * - ``src_swap``
     - in
     - 1
     - copy the shadow slice into the active slice
   * - ``ref_pixels``
     - in
     - 128
     - a window column in the low ``8R`` bits (pixel ``p`` is row ``p``), or a window row (pixel ``p`` is column ``p``)
   * - ``ref_step``
     - in
     - 2
     - 0 hold, 1 left, 2 right, 3 up
   * - ``cand_valid``, ``cand_index``, ``cand_first``, ``cand_last``
     - in
     - 1, 10, 1, 1
     - the window after this step is candidate ``cand_index``; first and last of the region
   * - ``sum_col``
     - out
     - 52
     - 4xR column sums, column ``j`` (pixels ``4j`` to ``4j+3``) in bits ``13j+12:13j``
   * - ``min_select``
     - in
     - 5
     - snapshot entry to read
   * - ``min_data``
     - out
     - 25
     - walk index in bits 24:15, SAD in bits 14:0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - scan

That is 401 pins. They all sit on the south edge of the tile, in the order
of ``flow/lane_order.txt``, which both levels read.

The tile samples every input at each rising edge of ``clk``. ``cand_index``,
``cand_first`` and ``cand_last`` are read only when ``cand_valid`` is 1, and
``cand_index`` also in reset. ``src_pixels`` is read only with ``src_write``
and in reset, and ``ref_pixels`` only on a step and in reset. In functional
operation ``scan_en`` and ``scan_in`` are 0.

Outputs
~~~~~~~

``sum_col`` and ``min_data`` have no valid bit. Both are registers and have
a defined value in every cycle once the tile has been reset, between
candidates as well as on them. In this section, "after edge ``e``" means from
edge ``e`` up to the next rising edge.

``sum_col`` is driven from the shape stage, which loads only at edge ``w+3``
of a candidate and in reset. After edge ``w+3`` of candidate ``k`` it holds
the column sums of ``k``, and it keeps them through any number of cycles
without a candidate, until the next candidate reaches the stage. With one
candidate a cycle it loads at every edge.

The running minima load at edge ``w+4`` of a candidate. Minimum ``i`` takes
the candidate's SAD and walk index when the candidate has ``cand_first`` or
its SAD is strictly smaller, so among equal sums the earlier candidate stays.
At edge ``w+4`` of a candidate with ``cand_last`` the snapshot takes the
minima with that candidate's update included. The snapshot changes at no
other edge out of reset. A region without a ``cand_first`` candidate
continues the minima of the one before, and every candidate with
``cand_last`` takes a snapshot.

``min_data`` is the readout register and loads at every edge, in reset too.
After edge ``e`` it holds the snapshot entry that ``min_select`` named at
``e``, as the snapshot stood before ``e``. A snapshot taken at edge ``e`` is
therefore read from edge ``e+1`` on. With ``min_select`` and the snapshot
unchanged, ``min_data`` holds.

.. list-table::
   :header-rows: 1

   * - ``min_select``
     - Entry
     - SAD bits
   * - 0 to 7
     - 4x4, in raster order
     - 11:0
   * - 8 to 11
     - 4x8, left to right
     - 12:0
   * - 12 to 15
     - 8x4, in raster order
     - 12:0
   * - 16, 17
     - 8x8, left and right
     - 13:0
   * - 18, 19
     - 16x4, top and bottom
     - 13:0
   * - 20
     - 16x8
     - 14:0
   * - 21 to 31
     - padding
     - none

The SAD bits above the ones listed are 0. The padding codes 21 to 31 return
0 in all 25 bits. At ``R = 4`` there are seven entries (four 4x4, two 8x4
and one 16x4, codes 0 to 6) and codes 7 to 31 are padding.

``scan_out`` is 0 in the RTL, because the chains are stitched in the layout.
In the netlist each bit is the last flop of its chain, whose value in
functional operation this plan does not define, so a functional testbench
does not judge it.

Reset
~~~~~

At an edge where ``rst_n`` is 0 every clock gate in the tile is open. The
valid bits and the first and last flags clear, and every other register
loads as if its stage carried a candidate:

.. list-table::
   :header-rows: 1

   * - Register
     - At an edge in reset
   * - shadow rows
     - all eight take ``src_pixels``, whatever ``src_write`` and ``src_row`` are
   * - active slice
     - takes the shadow as it stood before the edge, whatever ``src_swap`` is
   * - window
     - makes the step that ``ref_step`` names, with hold taken as up
   * - candidate token
     - the index takes ``cand_index``; ``cand_valid``, ``cand_first`` and ``cand_last`` are ignored
   * - difference, atom and shape stages
     - each takes the result of the stage before it, with its index
   * - running minima
     - each takes the SAD and index held in the shape stage
   * - snapshot
     - takes the running minima as they stood before the edge; where the shape stage held a candidate (only at the first edge of a reset), takes the minima with that candidate's update, as at ``cand_last``
   * - readout
     - as at every edge

Both outputs therefore keep changing during a reset. After a reset in the
middle of a region, ``sum_col`` holds the last sums that the shape stage took
in reset until the first candidate after the reset reaches it. The snapshot
holds what it took at the last edge in reset, which comes from the stages'
contents and the inputs during the reset, and ``min_data`` reads it until the
next ``cand_last``. Neither is a result. The top starts every region with a
fill and a ``cand_first`` candidate after a reset, so nothing loaded in reset
reaches a result.

At power-up the registers hold no known value. A reset of at least 14 edges
with ``ref_step`` at hold loads every register from the inputs, so both
outputs are known from the edge after it on.

Window steps
~~~~~~~~~~~~

``right`` moves the vector one pixel right: the window shifts one column
west and ``ref_pixels`` enters as column 15. ``left`` shifts it east and the
column enters as column 0. ``up`` moves the vector one row down: the window
shifts one row north and ``ref_pixels`` enters as row ``R - 1``. A fill is 16
``right`` steps. When ``src_write`` and ``src_swap`` meet, the active slice
takes the shadow as it was before the write.

Pipeline
~~~~~~~~

Edge ``w`` is the edge at which the tile samples ``ref_step`` and
``cand_valid``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - ``w``
     - window register and candidate token
   * - ``w+1``
     - 128 absolute differences
   * - ``w+2``
     - eight 4x4 atom sums, 12 bits
   * - ``w+3``
     - 21 shape sums; ``sum_col`` is driven from this register
   * - ``w+4``
     - running minima; on ``cand_last`` the snapshot takes the updated minima at the same edge

``min_data`` is registered: after edge ``e`` it holds the snapshot entry that
``min_select`` named before that edge. Tile entries are numbered in the
result order of group 1: eight 4x4, four 4x8, four 8x4, two 8x8, two 16x4 and
one 16x8. At ``R = 4`` they are four 4x4, two 8x4 and one 16x4, from four
atoms and seven shape sums, and ``src_row`` values 4 to 7 write nothing.

Clock gates
~~~~~~~~~~~

Each register group with a common enable has its own gate through
``ime_clock_gate``: the window, each shadow row, the active slice, each
pipeline stage (by its valid bit), each running minimum (by its replace
condition, so the gate does the select) and the snapshot. The readout register
is not gated. Every gate is open while ``rst_n`` is 0 and while ``scan_en`` is 1.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ime_src_in``
     - source receiver: seek, tag, marker checks, shadow writes into the tiles
   * - ``ime_ref_in``
     - reference receiver: skid register, tag, north-row hold, the registers that drive the tiles' reference ports
   * - ``ime_seq``
     - region and walk counters, fill, swap, candidate tokens, alignment of the two streams, aborts
   * - ``ime_merge``
     - the 35 shapes that span tiles inside a region
   * - ``ime_plane``
     - partial-plane read-modify-write, the shapes that span regions, the top's 60 running minima and their snapshot
   * - ``ime_result``
     - readout of the tile and top snapshots, partition sums, the result stream
   * - ``ime_csr``
     - AXI4-Lite registers on ``ctl_clk``, command and event toggles
   * - ``ime_sram``
     - one ``fakeram7_256x256`` with its clock gate
   * - ``ime_clock_gate``
     - ICG cell wrapper with test enable
   * - ``ime_reset_sync``
     - asynchronous-assert, synchronous-release reset synchronizer

Candidate token
~~~~~~~~~~~~~~~

The sequencer drives every tile's ``ref_step`` and ``cand_*`` from registers.
A token leaves these registers at edge ``e``, and the tiles sample it at
``w = e + 1``. ``sum_col`` of that candidate is valid after edge ``e + 4``.
The sequencer passes ``ime_merge`` the same token (valid, walk index, first,
last, region number, superblock number) delayed so that it arrives with the
tiles' ``sum_col``.

Partial plane
~~~~~~~~~~~~~

Candidate ``k`` uses bank ``k mod 4`` at word ``k div 4``. A bank is two
macros: ``lo`` holds bits 255:0 and ``hi`` bits 511:256. A word is read when
the candidate's region sums reach the plane. ``lo`` is written back exactly
two cycles later and ``hi`` three cycles later, each from a register beside
its macros. Two candidates of one bank are at least four cycles apart, and
the plane's pipeline never stalls, so a read and a write never meet on one
macro.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Written in region row
     - Read in region row
   * - 119:0
     - 8x16 strip sums, region column 0, eight of 15 bits
     - even
     - odd
   * - 239:120
     - 8x16 strip sums, region column 1
     - even
     - odd
   * - 323:256
     - 16x32 sums, region column 0, four of 17 bits
     - 1, 5
     - 3, 7
   * - 391:324
     - 16x32 sums, region column 1
     - 1, 5
     - 3, 7
   * - 411:392
     - 64x64 top left
     - (3, 0)
     - (3, 1), (7, 0), (7, 1)
   * - 431:412
     - 64x64 top right
     - (3, 1)
     - (7, 1)
   * - 451:432
     - 64x64 bottom left
     - (7, 0)
     - (7, 1)

The macros have no write mask, so a write carries the whole 256-bit half
from the read two or three cycles earlier. ``lo`` is written without a read in the
regions of column 0 on even rows, read and written in those of column 1 on
even rows, and read alone on odd rows. ``hi`` is read and written on odd rows
and idle on even rows. A macro's chip enable and its clock gate are active
only in those cycles.

At ``SOURCE_ROWS`` = 4 the left half is walked first, and a word holds 456
bits. ``lo`` holds the sixteen 4x8 column sums (13 bits) in bits 207:0.
``hi`` holds the 8x16 strips in bits 375:256, the 16x32 sums in 443:376 and
the three 64x64 sums (top left, top right, bottom left) in 503:444. ``lo`` is
written without a read, in the cycle of the candidate's arrival, on even
region rows and read on odd rows, and ``hi`` is read and written on odd rows
only. The top then keeps up to 86 running
minima in a region.

Readout
~~~~~~~

The sequencer counts, for each superblock parity, the regions whose last
candidate it issued and whose results are not all sent, and holds back the
last candidate of a region while either count is not zero. The result unit
reports each region whose last beat was taken. Partition pieces that completed in an
earlier region are kept in a small store in ``ime_result``: the 16x16 and
32x16 minima of an even region row, the 32x32 and 64x32 minima of rows 1
and 5, and the 64x64, 128x64 and 64x128 minima that the 128x128 square
needs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``clk``
     - ``clk``
     - 740.7 ps
     - all but the AXI4-Lite logic
   * - ``ctl_clk``
     - ``ctl_clk``
     - 1,481.4 ps
     - ``ime_csr``

``ctl_clk`` is ``clk`` divided by 2 outside the block. The constraints give
both clocks a rising edge at time 0, so each rising edge of ``ctl_clk`` meets
a rising edge of ``clk`` at the pins, and they time the two as synchronous.
The registers therefore reach the core without synchronizers. Commands and
events cross as toggles. While either domain is in reset, the receiving side loads its copy of each toggle from the
live toggle and acts on nothing, so a reset of one domain creates no command
or event in the other. Each domain's synchronized reset is passed to the
other as a level for this.

All registers except the two reset synchronizers use synchronous resets,
because ASAP7's scan flops have no asynchronous reset. The synchronized reset
of a domain opens every clock gate of that domain.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, every
clock gate is open and both clocks run at 100 MHz. Scan is full, with muxed
scan flops. No chain holds more than 300 flops or mixes the two clocks. The
tile has 20 chains, and the top 40 chains of its own.

Clock tree
~~~~~~~~~~

Each level builds its tree after placement, with clock nets on M5 and above.
In the tile one tree drives all 5,502 flops. Its timing views carry that
tree as the insertion delay of ``clk``, which at the slow corner is 175.0 to
238.9 ps (early) and 222.9 to 287.4 ps (late) for a rising edge, over the
range of input slews.

At the top each tile's ``clk`` pin is a sink of the ``clk`` tree behind its
own clock gate, and the tree builder balances the tile through its view's
insertion delay, so that the tile's flops are clocked with the top's
registers. After the build, ``tools/hooks/clock_tree.tcl`` evens the tree out
by skew alone, aiming at 20 ps, because the builder balances the gated
branches only coarsely. ``flow/ime/macro_clocks.tcl`` then hangs each bank
macro's clock gate on the tree net one level up, and again, until the
macro's clock pin is at least 55 ps ahead of the mean arrival of the core
registers. That covers the macros' hold without hold buffers and gives their
read paths the time. Timing repair follows (``flow/cts_repair.tcl``).

Since release 1.0 the top's tree is built with a skew bound of 20 ps, so
that the builder spends no skew on timing between gated branches that load
from each other. The same script then moves each clock gate of the
``ref_data`` and ``src_tdata`` capture registers up the tree until its
latest register is 30 ps ahead of the mean, keeping its earliest within the
37 ps of the port skew check, because the 5% derates alone part a
register's late clock from the mean's early one by about 55 ps at the slow
corner. A level that would pass 36 ps is undone, so a gate whose next level
is too far stays where it is. Scan chains run gate group by gate group
(``flow/scan_stitch.tcl``), so that a scan input is fed from a flop on
another gate's branch only where a chain passes from one group to the next.
Before routing, hold is padded only where the repair's hold step still finds
misses after setup repair, most of them on the ``ref_data`` capture paths,
and the rest of hold is repaired on the routed layout with extracted
wires.

``make clock-groups`` gives the routed top's late arrival at every register
and macro clock pin at the slow corner with extracted wires, by the clock
gate ahead of it, against the mean of all 10,529 pins (556.1 ps). These are
the figures of run release-3 (``runs/release.rst``):

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Pins
     - Spread in a gate (ps)
     - Against the mean (ps)
   * - ``clk`` without a gate
     - 1
     - 213
     - 37.9
     - -9.1 to +28.8
   * - tile clock pins (``g_tile_clock``)
     - 8
     - 8
     - 0
     - -241.0 to -218.0
   * - bank macros (``g_bank``)
     - 8
     - 8
     - 0
     - -98.3 to -58.2
   * - ``ref_data`` lane and skid capture (``u_ref_in.g_lane``)
     - 8
     - 1,024
     - 9.1
     - -31.0 to -0.3
   * - ``ref_data`` column registers (``u_ref_in.g_column``)
     - 16
     - 1,024
     - 5.8
     - -11.2 to +29.7
   * - reference control capture (``u_ref_in.u_head_gate``, ``u_skid_gate``)
     - 2
     - 10
     - 0.4
     - +8.1 to +10.2
   * - ``src_tdata`` capture (``u_src_in.u_capture_gate``)
     - 1
     - 135
     - 14.5
     - +9.5 to +24.1
   * - source registers of the tiles (``u_src_in.g_tile``)
     - 8
     - 1,048
     - 13.4
     - -13.2 to +20.0
   * - running minima (``u_plane.g_minimum``)
     - 60
     - 1,569
     - 9.1
     - -6.0 to +15.9
   * - snapshots (``u_plane.g_snapshot_gate``)
     - 4
     - 1,569
     - 20.0
     - -1.7 to +18.3
   * - plane stages and row words (``u_plane.g_stage``, ``g_rows8``)
     - 11
     - 1,509
     - 9.6
     - -4.4 to +20.2
   * - merge (``u_merge``)
     - 3
     - 1,332
     - 16.7
     - -10.9 to +16.4
   * - results (``u_result``)
     - 17
     - 872
     - 7.7
     - -3.7 to +16.0
   * - sequencer (``u_seq``)
     - 7
     - 106
     - 1.9
     - +3.8 to +26.3
   * - ``ctl_clk`` registers (``u_csr`` and without a gate)
     - 5
     - 102
     - 2.6
     - -375.1 to -371.4

The gated branches of ``clk`` stand within 20 ps of each other inside a
gate and from -31 to +30 ps of the mean, apart from the tiles and the bank
macros, which are placed early on purpose. The ``src_tdata`` capture gate
could not move: one level up put its earliest register more than 36 ps
ahead at placement, and on the routed layout its registers stand 9.5 to
24.1 ps after the mean, not at or before it. ``ctl_clk`` has a tree of its
own, about 375 ps shorter, and its paths to ``clk`` are the toggle
crossings. In the tile one tree drives every register, and its 37 gates
stand within 14 ps of each other inside a gate and from -7.9 to +7.1 ps of
its mean (240.7 ps).

The tree builder's summary and the evening out's last round in the top's
clock-tree log (``build/ime/flow/logs/asap7/ime/base/4_1_cts.log``) are
estimates from the placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``ctl_clk``
   * - sinks
     - 10,427
     - 102
   * - buffers added
     - 899
     - 26
   * - latency after the build
     - 304.7 to 550.8 ps
     - 180.8 to 182.8 ps
   * - skew after the build
     - 246.0 ps
     - 1.9 ps
   * - largest slew at a register
     - 45.3 ps
     - 25.3 ps
   * - skew after evening out
     - 65.3 ps
     - 17.6 ps
   * - mean arrival of the core registers
     - 562.7 ps over 10,414 registers
     -

The skew after the build counts the clock gates and macros that the tree
reaches early. Evening out left ``clk`` at 65.3 ps, above its 20 ps aim,
and the log warns of it.

.. list-table::
   :header-rows: 1

   * - Bank macro
     - Levels up
     - Clock pin before (ps)
     - After (ps)
     - Ahead of the mean (ps)
   * - ``g_bank[0].u_lo``
     - 4
     - 592.2
     - 464.0
     - 98.7
   * - ``g_bank[0].u_hi``
     - 3
     - 574.4
     - 503.3
     - 59.5
   * - ``g_bank[1].u_lo``
     - 3
     - 562.8
     - 469.5
     - 93.3
   * - ``g_bank[1].u_hi``
     - 3
     - 565.5
     - 465.6
     - 97.1
   * - ``g_bank[2].u_lo``
     - 3
     - 571.7
     - 472.7
     - 90.0
   * - ``g_bank[2].u_hi``
     - 3
     - 577.4
     - 482.1
     - 80.7
   * - ``g_bank[3].u_lo``
     - 3
     - 567.8
     - 497.8
     - 64.9
   * - ``g_bank[3].u_hi``
     - 3
     - 567.7
     - 497.5
     - 65.2

The figures are the FLW-0953 lines of the same log. One level moves a pin
by 24 to 43 ps, so the macros end 59 to 99 ps ahead, past the 55 ps that
the script asks for.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells, estimate
     - tile 30,000, top 35,000, 275,000 in all
   * - cycles a superblock
     - 16,864 of reference beats, bound 17,500
   * - port delays, ``func``
     - source 300 ps, reference 370 ps, results 330 ps, AXI4-Lite 800 ps, scan 370 ps
   * - port delays, ``shift``
     - 2 ns
   * - uncertainty
     - setup 22 ps, hold 8 ps, with 5% OCV
   * - SLVT
     - at most 25% of the cells of each level
   * - clock gating
     - at least 92% of all flops behind a gate
   * - static IR drop at 1.25 times full load
     - 0.375% in the tile, 2.625% in the top, of 0.63 V (aims 0.3375% and
       2.36%)

Floorplan
---------

The first synthesis gave 17,319 tile cells (5,502 flops) and 28,464 top
cells, well under the estimates, so the outlines follow the synthesized
area.

Tile outline
~~~~~~~~~~~~

The tile's routed area was taken as its synthesized 2,864 um2 plus 401 um2
for the scan flops and about 10% for the tree and repair, 3,591 um2. At 68%
that needs 5,281 um2, so the tile is 105.30 x 53.73 um (1.96:1). The core is
inset by four rows (1.08 um) on every side, which leaves 103.14 x 51.57 um,
or 5,318.9 um2. Placement aims at a density of 0.72. In the tile's present
routed run the cells take 3,417 um2, 64% of the core (the flow's final
report in ``build/ime_tile``).

The 401 pins sit on M5 along the south edge, in the order of
``flow/lane_order.txt``. Each of the 16 pixel columns has its eight source
bits, its eight reference bits, three or four bits of a column sum and the
scan chains of its stripe of the tile, and the 53 control pins stand between
columns 7 and 8. Its supply pins are the M6 straps, a VDD and a VSS strap in
every 2.7 um, with M5 straps at the same pitch. With M6 at 5.4 um the tile's
clock root buffer dropped 0.385% of 0.63 V at 1.25 times full load, over the
tile's 0.375%; at 2.7 um the tile drops 0.288%. Signals are routed on M2 to
M6 and clock nets on M5 and M6.

Top outline
~~~~~~~~~~~

The width is set by the tile row and the height by the 1.6:1 ratio:

.. list-table::
   :header-rows: 1

   * - Across
     - um
     - Up
     - um
   * - west margin
     - 10.8
     - south margin
     - 10.8
   * - four tiles
     - 421.2
     - south tile row
     - 53.73
   * - three channels
     - 32.4
     - spine
     - 173.34
   * - east margin
     - 10.8
     - north tile row
     - 53.73
   * -
     -
     - north margin
     - 5.4
   * - die width
     - 475.2
     - die height, 475.2 / 1.6
     - 297.0

The core is inset by two rows (0.54 um), which leaves 474.12 x 295.92 um, or
140,301.6 um2. The channels of 10.8 um keep within the specification's
12 um.

The tiles stand in two rows of four. The north row (``u_tile_0`` to
``u_tile_3``) is placed R0 at y = 237.87 um with its pin edge facing south,
and the south row (``u_tile_4`` to ``u_tile_7``) is mirrored (MX) at
y = 10.8 um with its pin edge facing north, so both rows' pins face the spine
between y = 64.53 and 237.87 um. Tile column ``c`` starts at x = 10.80,
126.91, 243.02 and 359.14 um. The placer puts the tiles' pins on their
tracks, which widens each channel to 10.81 um.

Each bank pair stands in the middle of the spine under its tile column. A
macro is 33.25 x 84.0 um and stands at y = 109.2 to 193.2 um, 44.67 um clear
of each tile row. The ``lo`` macro is mirrored (MY) west of the column's
centre and ``hi`` is placed R0 east of it, so that their pin edges face a
19.98 um channel on the centre line. Every macro has a halo of 2.16 um for
placement and for the grid.

.. list-table::
   :header-rows: 1

   * - Bank
     - Column centre (um)
     - ``lo``, x (um)
     - ``hi``, x (um)
   * - 0
     - 63.45
     - 20.21 to 53.46
     - 73.44 to 106.69
   * - 1
     - 179.55
     - 136.31 to 169.56
     - 189.54 to 222.79
   * - 2
     - 295.65
     - 252.41 to 285.66
     - 305.64 to 338.89
   * - 3
     - 411.75
     - 368.51 to 401.76
     - 421.74 to 454.99

The functional ports sit on M5 along the south edge in the order of
``flow/port_order.txt``. Reference lanes 0 and 3 lie under their tile
columns, at a 0.82 um pitch, and lanes 1 and 2 share the stretch under the
two middle columns with the source, result and AXI4-Lite ports, at 0.39 um.
The scan ports and ``scan_en`` sit on M4 along the west and east edges
beside the tiles whose chains they serve, and the north edge has no port.
The integration guide gives the places of every group.

Placement aims at a density of 0.55. The top's own cells take 9.2% of the
free core area at global placement, and in the present routed run the top
uses 75,172 um2, 53.6% of the core, of which the tiles and macros take
67,606 um2 (the flow's final report in ``build/ime``). Signals are routed on
M2 to M7 and clock nets on M5 to M7, and M8 and M9 carry the grid. Global
routing keeps 25% of the tracks in reserve on M2 and M3, where the cells' and
macros' pins take tracks, and 15% on M4 to M7 (``flow/ime/fastroute.tcl``).

The tile's port budgets follow from the spine: a top register reaches the
farthest tile pin through about 100 um of buffered wire, about 190 ps after
its clock at the slow corner, so tile inputs are given 300 ps. Tile outputs
feed top registers beside the tile row and are given 450 ps.

Power grid
----------

The top is fed from a bump array at a 50 um pitch, centred on the die, with
VDD and VSS alternating like a chessboard: 10 x 6 bumps, 30 of each net, each
with a 16 um pad. Signals stop at M7, so M8 and M9 carry only power. The grid
is sized to the top's aim below, 1.70% of the 0.7 V at which the sign-off
check takes power and drop, at full-load power. The check's own limit of
2.1% is looser. The tile's drop comes on top.

The specification allows 3% a rail at 1.25 times full-load power. This plan
takes that against the slow corner's 0.63 V, the stricter reading: 18.9 mV
in all, 16.5 mV (2.625%) for the top and 2.4 mV (0.375%) for the tile. At
full load and against 0.7 V the top's part is 13.2 mV, 1.89%, which is
tighter than the check's 2.1%, so the project's IR maps (``make ir-maps``)
hold each level to its share at 1.25 times full load against 0.63 V. The
tile's share is held by its own measured drop, not derived here (see
Result).

The check takes power at the typical corner (0.7 V), which the specification
leaves open. ``make ir-slow`` solves the drop at the slow corner's power too,
at both levels and in one grid that holds the top with the eight tiles flat
in it (run ir-slow-1, ``runs/ir_slow.rst``). The slow corner draws 7% less
current than the typical one, not more: the leakage that rises at 100 C is
mostly the bank macros', which have a typical view only. The block's worst
drop at 1.25 times full load is 1.827% of 0.63 V at SS and 1.943% at TT,
both in the top's spine.

The grid is laid out to keep a tenth of each share in hand, so that a new
placement or an ECO can move the worst point without reaching the limit. The
top aims at 2.36% of 0.63 V at 1.25 times full load and the tile at
0.3375%, 2.7% together. For the top that is 11.89 mV at full load, or 1.70%
of 0.7 V as the check reads it.

Current
~~~~~~~

At full load the block draws about 173 mW. The routed top-13 gave 182.1 mW,
which held the bank macros' power (about 9 mW) twice, and run ir-grid-2 of
``runs/ir_grid.rst`` gives 173.7 mW. Each rail so carries about 247 mA, or
8.2 mA a bump on average. The current is not even. A tile
draws 14.69 mW, 21.0 mA over its 5,658 um2 (3.7 uA/um2), four and a half
times the spine's average. Each bump of one net serves 5,000 um2 of the
500 x 300 um array, which overhangs the 475.2 x 297.0 um die, so the edge
bumps serve a little less. The bumps of the first and last rows stand over
the tile rows with about 70% of their share in tiles, so they carry about
14 mA. A bump whose whole share
were tile would carry 18.6 mA.

Resistances
~~~~~~~~~~~

The technology LEF gives no resistance. The sign-off check sets each layer's
resistance from the kit's figures, and its drop script lists them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Vias below it (ohm a cut)
   * - M1, M2 (rails, 18 nm)
     - 1.27, 0.83
     - V1 17.2
   * - M5 (0.12 um straps)
     - 0.46
     - V2, V3 17.2, V4 11.8
   * - M6 (0.288 um)
     - 0.38
     - V5 11.8
   * - M7 (0.544 um)
     - 0.40
     - V6 8.2
   * - M8, M9 (1.5 um)
     - 0.40
     - V7 8.2, V8 6.3

The budget
~~~~~~~~~~

The parts below add up along one path, from a bump to the rail of a cell in
the spine. The shares divide the 1.70% aim at full load and are allocations,
not limits: only the total is held. The last
column gives the parts of the worst path of the routed top, worked out from
the check's own pin voltages and segment currents as ``runs/ir_margin.rst``
describes.

.. list-table::
   :header-rows: 1

   * - Part
     - Share at full load
     - Estimate
     - Worst path
   * - M8 and M9
     - 0.50%
     - 0.42 to 0.51%
     - 0.39%
   * - V7 and V8 arrays
     - 0.03%
     - under 0.01%
     - 0.02%
   * - M7 and the V6 arrays
     - 0.25%
     - 0.15% in the spine
     - 0.11%
   * - Spine: M6, M5, V2 to V5 and the rails
     - 0.90%
     - 0.67% at 4.8 uA/um2, 1.0% at 7.3
     - 0.87%
   * - Reserve
     - 0.02%
     -
     -
   * - Top
     - 1.70%
     -
     - 1.40%

A tile's supply pins take another path, without the spine. The check loads
each tile on its centre line, where M7 adds up to 0.37% (see M7 below) and
the mesh up to 0.69% at 18.6 mA a bump, 1.06% in all.

M8 and M9 mesh
~~~~~~~~~~~~~~

The current of a bump spreads from its pad over the bump's share of the
area. For a feed of radius a in a sheet of resistance R, each feed serving an
area A with an even load, the drop to the farthest point is about::

  dV = I R (ln(r / a) - 1/2) / (2 pi),  with r = sqrt(A / pi)

With A = 5,000 um2 (r = 39.9 um) and the 16 um pad (a = 9.0 um) that is
dV = 0.158 I R. M9 carries the current along y and M8 along x, and with
equal shares of each layer the pair acts as one sheet of 0.4 / d ohm a square,
where d is the share of each layer that a net takes. For the mesh's 0.50%
(3.5 mV) at 14 mA, d must be at least 25%.

Each layer has a VDD and a VSS strap, 1.5 um wide, in every 5.0 um, so each
net takes 30% and the mesh drops about 3.0 mV (0.42%), or 3.9 mV at
18.6 mA. The feed points cover about 14 x 11.5 um of the pad, an equivalent
radius of 7.2 um rather than 9.0 um. The factor is then 0.193, which gives
3.6 mV at 14 mA and 4.8 mV at 18.6 mA, both over the 3.5 mV share, which
would need d of 31%. A bump over a tile's centre line can carry that much,
since the check loads the tile there, so the share rests on the measured
drop (0.39% on the worst path, see The budget). The straps stay under the 1.6 um that the sign-off deck has been
seen to pass, the gap of 1.0 um is the spacing of wide M8 and M9, and 5.0 um
divides the bump pitch by ten. The VDD straps lie a quarter of the mesh
pitch below (west of) each bump row (column) and the VSS straps a quarter
above (east of) it, so every pad covers three whole straps of its own net.
The earlier grid had one 1.6 um strap of each net in 50 um (3.2%, 12.5 ohm
a square), which by the same estimate drops 28 mV in the mesh alone at 14 mA.

M7
~~

M7 joins M8 to the tiles' M6 pins (2.7 um apart) and to the spine's M6
straps. Signal routing needs M7, about a tenth of its capacity in the global
route of the top. M7 keeps a VDD and a VSS strap of 0.544 um in every
10.8 um, which take 20 of the 169 tracks there (12%) and leave 149 free.
With a VDD strap of M8 every 5.0 um, no M6 crossing lies more than 2.5 um
along M7 from an M8 crossing.

The sign-off check loads a tile at one point of each of its M6 pins of a
net, on the tile's centre line. With the M6 straps at 5.4 um that was ten
pins of 2.1 mA each; at 2.7 um it is twenty of about 1.05 mA, so the figures
below, worked for ten, are upper bounds. Over the tiles M7 is
therefore laid out from the tile, at the same 10.8 um pitch, with a VDD and
a VSS strap 0.5 um either side of the centre line. From each point the
current then takes 0.5 um of M6, a 28-cut V6 array (0.6 mV) and at most
2.5 um of M7 to M8 (about 1.9 mV), 2.6 mV in all. Spread over the pins as a
tile really draws it, 21.0 mA over about 100 crossings, M7 adds at most
0.4 mV. Between two M7 straps the tile's own M6 pins carry the current for
up to 5.4 um, about 0.4 mV (0.06%) if M6 alone carried it, a drop that
neither level's check sees; with the M6 straps at 2.7 um it is less. The tile's grid needs no change for it.
Halving the M7 pitch over the whole block gained 0.1% and cost 16% of M7's
capacity, so it is not used.

Spine
~~~~~

The top's own cells draw about 47 mW over 8,756 um2 of cells, 7.7 uA for
each um2 of cell, and the densest 10.8 um square of the placed top is 62%
full (4.8 uA/um2). The rails (M1 and M2 in parallel, 28 ohm/um) run between
M5 straps, each M5 strap runs between M6 straps, and M6 runs 10.8 um between
M7 straps. With M5 and M6 at 10.8 um those parts add to about 9 mV (1.3%),
two thirds of it in the two-cut V5 arrays and the 0.12 um M5 straps. M6 is
the busiest signal layer (31% at global route), and halving its pitch
doubled the global route's overflow, so M6 stays at 10.8 um. M5 carries a
tenth of its capacity in signals, so its straps stand at 5.4 um, which
halves the current of each V5 array and M5 strap. Wider M5 straps were
tried and dropped, because their via stacks down to the rails block M3 and
raised the overflow on M2 to M4. That gives about 0.3 mV in the rails, 0.3
mV in their via stacks, 1.5 mV in M5, 1.6 mV in V5 and 1.0 mV in M6, 4.7 mV
(0.67%) in all. V6 adds 0.2 mV, which the budget books with M7.

Bank edges
~~~~~~~~~~

That estimate holds for a cell between two straps of each layer. The
straps of the regular pitches stop at the halo of each bank macro, so the
cells next to a halo are fed from one side only. Below the bank row the last
M6 strap lies 8.4 um short of the south halo, because the next one falls
inside the macro, and each M5 strap there ends as a stub. Beside a macro the rails
can run up to 5.4 um past the last M5 strap before they reach the halo. The
densest logic of the top sits at these edges. It is the plane's
read-modify-write path (the bank read data, its multiplexers and adders in
``u_plane.g_rows8``), the running minima of ``u_plane.g_minimum``, the merge
outputs and their select buffers, at 6 to 7 uA/um2. At release 1.0 the
check's own pin voltages put 6.4 mV of the worst pin's 13.08 mV at full load
in such an M5 stub, more than the 4.4 to 5.1 mV that the estimate gives a
stub fed from one end at 6 to 7 uA/um2.

The grid script so adds straps along the halos. A VDD and VSS pair of M6
straps (0.288 um wide, 0.096 um apart, VSS nearer the halo) runs the width
of the core along the south halo of the bank row, 0.2 um outside it. A pair
of M5 straps (0.12 um wide, 0.072 um apart) runs along the west and the
east halo of every bank macro, 0.2 um outside it, 32 straps in all. The
script finds the macros by their master and takes the halo from
``PDN_BANK_HALO``, which the bank grid uses too. The grid step drops an
added strap that overlaps or nearly touches a regular strap of the other
net (0.092 um on M5 was seen to be dropped). So an added pair that would
come within a strap step (0.192 um on M5, 0.384 um on M6) of a regular strap
moves outwards by one step at a time, at most four, which happens at the hi
macros of banks 0 and 2, whose edges fall alike on the regular pattern.
``make check-floorplan`` fails unless every west, east and south halo edge
of a bank macro has a strap of each net within 1.5 um of it over the whole
edge, and fails on the release-1.0 layout (8 of 48 edges).

The pairs cost routing where the logic is densest. The M6 pair takes about
12 of the 2,700 M6 tracks across the spine's height, and two of the M5 pairs
stand in every pin channel between a lo and a hi macro, in front of the
macros' pins. In the global route of the top the over-capacity rose from 550
to 654 tracks (runs ir-margin-0 and ir-margin-2 of ``runs/ir_margin.rst``),
most of it on M2, M4 and M6, and the router still finished with no
violation. Each edge is held at two tracks of a gcell edge at most, and the
overflow by layer in the pin channels alone was not measured. The M5 pairs
are worth about 1.6 mV: in bank 2's pin channel the worst pin read 10.6 mV
with the M6 pair alone and under 9 mV with both. North of the bank row the
cells draw a tenth of what they draw south of it (0.23 against 2.4 uA/um2),
and the worst pin of that one-sided band reads about 2.3 mV at full load in
all, so it has no added strap.

With the edge straps, the worst cell of the top lies between regular straps
in the gap between bank pairs 1 and 2, where the buffers of one gated clock
and the repair buffers beside them draw 7.3 uA/um2 over a 10.8 um square,
half as much again as the estimate above takes. Its spine part is 6.1 mV
(0.87%), 2.2 mV of it along 4.6 um of M5 and 2.0 mV along 3.0 um of M6.
M5 at half its pitch in that gap would be the next step if more margin is
needed.

Vias and feed points
~~~~~~~~~~~~~~~~~~~~

Every crossing of two straps of one net has a full via array, with a
0.078 um cut pitch on V6 (the deck's V6 spacing) and 0.114 um on V8: 28 cuts
on V6 under a 0.544 um M7 strap, and more than a hundred on V7 and V8. Away
from the tiles' centre lines each array drops well under 0.1 mV.

The sign-off check feeds each net at points given in
``signoff/ime.power.toml``. The grid step writes them with the grid, and
``make check-power-sources`` fails when they differ from the committed ones.
Under each pad there is a point every 2 um along each of the three M9 straps
of the pad's net, 24 points a bump and 720 a net, so the points cover the
16 um pad.

Result
~~~~~~

Release 1.0 (run release-2 of ``runs/release.rst``) dropped 13.08 mV on VDD
and 12.53 mV on VSS at full load, 2.594% and 2.486% of 0.63 V at 1.25 times
full load, in the last cell row below the lo macro of bank 2. Release 1.1
(run release-3) has the straps along the bank halos. Its sign-off drop
check, on the routed top with extracted wires and the activity of the
top's bench at full load (``test=full``, the second of two back-to-back
superblocks), reads:

.. list-table::
   :header-rows: 1

   * - Rail
     - release-2, full load
     - release-3, full load
     - release-3 at 1.25 times, of 0.63 V
     - In hand to the aim of 2.36%
   * - VDD
     - 13.08 mV
     - 9.09 mV
     - 1.803%
     - 0.557%
   * - VSS
     - 12.53 mV
     - 9.79 mV
     - 1.943%
     - 0.417%

The worst VDD pin is now a clock buffer in the spine (235.06, 101.79) and
the worst VSS pin a row-word register of the plane (229.55, 125.28). The
tile reads 0.298% of 0.63 V at 1.25 times full load in the same run, so the
block is at 2.241% against the aim of 2.7%. These figures are estimates,
because the bank macros and the tiles count at their Liberty or measured
power (``signoff/ime.power.toml``), and the bank macros have a typical-only
view.

RTL freeze
----------

The RTL is frozen at the commit "Select the top's running minima by data,
not by their clock gates". The last changes before it came from the first
routed runs of the top (``runs/top_routing.rst``): the stream receivers' clock
gates open on ready, each reference lane has its own gates, and the running
minima of the plane select their data instead of gating their clocks. A
later change to the RTL needs a reason from a report, a review or a failing
test, named in its commit.

The outlines at the freeze follow from the routed runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area
     - Utilization
     - Run
   * - ``ime_tile``
     - 105.30 x 53.73 um (1.96:1)
     - 5,658 um2
     - 67.4% of the core with taps, against the planned 68%
     - the tile's routing of the freeze (flow report)
   * - ``ime``
     - 475.2 x 297.0 um (1.60:1), tiles in two rows with 10.8 um channels
     - 141,134 um2
     - 56.2% of the core, tiles and macros included
     - top-13

The tile's cell area after routing is 3,563 um2 (3,585 um2 with taps), so
the core of 5,319 um2 is used as the plan's 68% asked. The top's outline is
set by four tiles and their channels across and by the 1.6:1 ratio, not by
its own cells, which fill 14% of the spine.

ECO: reference wait counter
---------------------------

Release 1.2 adds ``REF_WAIT_COUNT`` (interface specification, Reference wait
count) and ID version 0x02 to the signed-off top of release 1.1 as an ECO.
Release 1.1's RTL, constraints and layout scripts and the whole tile stay as
they are, so ``make`` still builds 1.1's databases. The change lives in
``eco/``: ``ref_wait_rtl.patch`` for the RTL and the design description,
``ref_wait_test.patch`` for the testbench. ``make eco`` applies both to a
copy of the sources in ``build/ime_eco/src`` and runs the ECO stage on the
routed top of 1.1.

Logic
~~~~~

A new unit ``ime_ref_wait`` on ``clk`` registers ``ref_ready & ~ref_valid &
walking`` into ``wait_cycle``, and a clock gate opened by ``wait_cycle``
advances the 32-bit ``count`` by one. ``walking`` is the sequencer's walk
register, which is set the cycle after a superblock starts and cleared the
cycle after its last candidate is taken or an abort is seen. The unit has a
reset register of its own, ``wait_rst_n``, as every unit does. ``ref_valid``
reaches the design 370 ps into the cycle, which leaves a clock gate's enable
no time (Clock gates), so the wait is registered first. The count then moves
one cycle after the wait, and a read sees the cycles up to the previous
``ctl_clk`` edge. The whole word is incremented in one cycle, so a read never
meets a carry in flight, as it could with ``DONE_COUNT``'s split halves.

``ime_csr`` reads ``count`` through its read multiplexer at 0x14 and answers
OKAY to reads and writes there. No synchronizer is needed, because the two
clocks are timed as synchronous (Clocks, resets and modes). Synthesis of the
patched RTL gives 34 new registers and one clock gate, and changes the next
state of 34 existing registers: ``ctl_rdata[31:0]``, ``read_error`` and
``write_error``. The cones of the changed registers and of the new ones (the
read multiplexer, the incrementer with its clear, the wait and the gate's
enable) hold 238 logic cells, so the patch's own synthesized cells are
273.

Read path
~~~~~~~~~

The read path starts at a ``count`` register on ``clk`` and ends at a
``ctl_rdata`` register on ``ctl_clk``. Its capture edge is the ``ctl_clk``
edge one ``clk`` period after the launch. ``ctl_clk``'s tree is 371 to 375 ps
shorter than the mean of ``clk`` (Clock tree), so the path has about half a
period. At the slow corner, with the latest ``clk`` register at +29.7 ps of
the mean (585.8 ps) and the ``ctl_clk`` registers at 181.0 ps, the 5%
derates taken against the path:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``clk`` period
     - 740.7
   * - capture clock, 181.0 at 0.95
     - +172.0
   * - launch clock, 585.8 at 1.05
     - -615.1
   * - setup uncertainty
     - -22
   * - clock to output and setup of the registers
     - -75
   * - left for the multiplexer and its wires
     - 200.6

Two levels of AND-OR logic take about 90 ps at the slow corner, so the ECO
places the counter beside the registers and keeps the wires short. Hold on
the same path starts from the earliest launch, about 525 ps at 0.95, against
the capture at 184.7 ps at 1.05 with 8 ps of uncertainty: about 297 ps in
hand. The slack that counts is the sign-off's, in ``runs/eco.rst``.

ECO stage
~~~~~~~~~

``make eco`` runs the stage in ``flow/eco`` on ``6_final.odb`` of the routed
top. Every step finds its objects by name or query, so the stage applies to
a rebuilt 1.1 top as well.

1. ``scripts/eco_cones.py`` compares the synthesized netlist of 1.1 with
   that of the patched RTL. Registers and ports are matched by name, both
   netlists are simulated from the same random words at the registers and
   ports (in segments of several densities, so that address decodes are
   hit), and every endpoint whose value differs is changed. Synthesis does
   not keep the structure of unchanged logic from one run to the next, so a
   structural compare would change thousands of endpoints. The compare is
   no proof: the equivalence check of the ECO'd netlist against the patched
   RTL is.
2. ``flow/eco/edit.tcl`` copies the new registers and the cones of the
   changed and new registers from the patched netlist into the database,
   with new logic cells named ``eco_*``. Their inputs attach to the outputs
   of the matching registers and to the nets that the input buffers drive.
   The old cone cells that then drive nothing are removed and listed in
   ``eco_edit.txt``.
3. The new clock gate takes its clock from the tree net of the nearest
   existing gate of ``clk``, and the two new ungated registers from the net
   of the nearest register that no gate drives, so that they stand at the
   tree's usual depth. No tree builder runs after the ECO, so the gate is
   sized for its 32 registers (ICGx5).
4. The 34 new flops become scan flops. They form one run, gate group by
   gate group, on the ``clk`` chain with room that passes from one gate
   group to the next nearest to them. The chain grows from 213 to 247 flops,
   and the scan ports do not change.
5. The new cells are placed near the mean of their pins and legalized with
   every start cell locked. Only the filler and decap cells within 20 um of
   them are taken out first. Those that no new cell covers go back under
   their own names, and the gaps are filled.
6. ``flow/eco/route.tcl`` routes the nets without wires: those created and
   those whose pins changed, whose wires the edit removed. Timing is then
   repaired on extracted wires with every start cell and every untouched net
   dont_touch and locked, and fill is taken out and put back around the
   repair's cells in the same way.
7. The flow's final report writes the database, netlist, parasitics and
   GDS of the ECO'd top into ``build/ime_eco/final``.

Targets
~~~~~~~

``signoff/ime_eco.toml`` holds the ECO's goals, and its ``[frozen]`` table
keeps the ports, pin shapes, pin order, outline, placement and clock tree of
the 1.1 top, except for the new cells and the removed cone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_removed``
     - 62, the replaced cone only
     - the old cells that drive nothing once the 34 endpoints are moved,
       named under ``except`` in the ``[frozen]`` table
   * - ``cells_added``
     - at most 546
     - twice the patch's 273 synthesized cells, for repair buffers
   * - ``nets_rerouted``
     - at most 798
     - derived below

The bound on ``nets_rerouted`` is twice the number of nets that the edit
step creates or whose pins it changes, after the clock and scan hook-up and
before any routing runs. For this patch that is 273 new nets and 126
changed ones, so the bound is 798. The factor allows the router to rip up a
neighbouring net for each changed net where a new wire needs its track, and
covers the nets of the repair's buffers. Filler and decap cells carry no
signal and are not counted by the figures.

In run release-4 the ECO came out at 275 cells added, 62 removed, 0 moved,
0 start cells resized and 476 nets rerouted, and the read path met setup by
16.5 ps at SS (``runs/eco.rst``).

The new sinks join two leaf nets of the ``clk`` tree, which the ``[frozen]``
table allows by naming the new cells. The registers already on those nets
keep their place in the tree, and sign-off's clock and port skew checks
judge the ECO'd tree as they judged 1.1's.

ECO: aborts and reset events
----------------------------

The second ECO mends three faults of the top's RTL against the interface
specification (Alignment, errors and aborts, Registers and Resets) on the
ECO'd top of release 1.2. ``eco/abort_rtl.patch`` changes the RTL and
``eco/abort_test.patch`` adds the testbench runs that show each fault.
``make eco2`` applies them after the first pair to a copy of the sources in
``build/ime_eco2/src``, and runs the ECO stage of the first ECO on its
routed database. ``make eco`` still builds the first ECO's top byte for
byte.

Logic
~~~~~

* The reference receiver drops the beats that it holds at a flush, but a
  beat that the port takes at the flush's edge becomes the new head. The
  flush acts one edge after the abort's edge, so that beat belongs to the
  superblocks after the abort, as the source receiver already kept its
  first beat taken at that edge. Only the head's valid bit and the gates of
  the head and skid registers change: a beat is taken only with the skid
  register empty, so the head's multiplexer already selects the port.
* The source receiver registers ``kept`` when it keeps a first beat that
  made an error inside a superblock. An abort from the other stream's error
  or from the command, which acts one edge after the edge that it names,
  then leaves that beat, the state and ``pending`` alone.
* The four event toggles and the sequencer's ``last_tag`` are cleared only
  by the AXI4-Lite reset, through a register of their own on ``clk``
  (``record_rst_n``), so a core reset no longer undoes a flip that the
  registers have not yet sampled, and ``LAST_TAG`` loads the tag of the
  completion that it counts. The receivers in ``ime_csr`` act on every
  change. The ports close as a core reset asserts, one cycle before the
  units' own reset registers fall, so a source error or a completion that
  the units register at that first edge was never taken at a port: the
  toggles take those two events only while ``event_rst_n`` is high, and
  ``last_tag`` loads only while the sequencer is out of reset.

A reset of one domain alone still creates no event in the other: a core
reset leaves the toggles as they are, and the AXI4-Lite reset clears them
while their receivers are in reset too.

Synthesis of the twice patched RTL gives 2 new registers (``kept`` and
``record_rst_n``) and changes the next state of 37 registers and clock gate
enables: the reference receiver's head valid bit and its ten gates, nine of
the source receiver's state and capture registers, the eight toggle
registers, the four receivers, and ``last_tag`` with its gate. Their cones
hold 133 logic cells, so the patch's own cells are 135.

Targets
~~~~~~~

``signoff/ime_eco2.toml`` holds the goals, and its ``[frozen]`` table keeps
the ports, pin shapes, pin order, outline, placement and clock tree of the
first ECO's top, except for the two new registers and the removed cones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_removed``
     - 81, the replaced cones only
     - the old cells that drive nothing once the 37 endpoints are moved,
       named under ``except`` in the ``[frozen]`` table
   * - ``cells_added``
     - at most 270
     - twice the patch's 135 synthesized cells, for repair buffers
   * - ``nets_rerouted``
     - at most 498
     - twice the 135 new and 114 changed nets of the edit

The goals follow the rules of the first ECO (ECO: reference wait counter,
Targets), taken from the edit step's report before any routing ran. The new
registers take ungated leaf nets of ``clk`` (``clknet_leaf_111_clk`` and
``clknet_leaf_135_clk``) and join scan chain 179. The edit names the new logic cells ``eco2_*``, apart from the
first ECO's ``eco_*``, and clears the ``dont_touch`` marks that the first
ECO's routing stage left in the database, since this edit rewires nets among
them.

ECO: source error events
------------------------

The third ECO makes a source error reach the registers whole at the end of
an AXI4-Lite reset (interface specification, Alignment, errors and aborts,
and Resets). ``eco/error_event_rtl.patch`` changes the RTL and
``eco/error_event_test.patch`` adds the testbench check.
``make eco3`` applies them after the first two pairs to a copy of the
sources in ``build/ime_eco3/src``, and runs the same ECO stage on the second
ECO's routed database. ``make eco`` and ``make eco2`` still build their tops
byte for byte.

Logic
~~~~~

A source error sends two events to the registers: its own toggle flip and
the ``aborted`` flip of the sequencer, which registers ``aborted`` from the
error one ``clk`` cycle later. A reference error flips both toggles at one
edge. The event toggles leave the AXI4-Lite reset one ``clk`` edge after
the registers, so a source error whose two flips fell on either side of
that edge was recorded as ``aborted`` alone. The error's pulse now passes
a register of its own (``src_error_event``), which takes the core-reset
gate with it, so both flips of every error fall on one edge. A source error
taken at the first edge of a core reset is still no event, and one taken
at its last open edge is still sent whole.

Synthesis of the patched RTL gives 1 new register and changes the next
state of 2 registers (the source error toggle and its ``changed`` bit),
whose cones hold 7 logic cells, so the patch's own cells are 8. The
synthesis differs from the second ECO's in more than these cones (the read
data registers of ``ime_csr`` take their reset in the logic), and the
checker's search found no pairing of the ECO'd netlist's registers with the
RTL's through it. ``make equivalence-eco3`` therefore proves the synthesized
netlist equal to the RTL with the synthesis stages as hints, and the ECO'd
netlist equal to the synthesized one, both in the same mode.

Targets
~~~~~~~

``signoff/ime_eco3.toml`` holds the goals, and its ``[frozen]`` table keeps
the ports, pin shapes, pin order, outline, placement and clock tree of the
second ECO's top, except for the new register and the removed cone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_removed``
     - 4, the replaced cone only
     - the old cells of the source error toggle's next state, named under
       ``except`` in the ``[frozen]`` table
   * - ``cells_added``
     - at most 16
     - twice the patch's 8 synthesized cells, for repair buffers
   * - ``nets_rerouted``
     - at most 40
     - twice the 8 new and 12 changed nets of the edit

The new register takes the ungated leaf net ``clknet_leaf_111_clk`` and
joins scan chain 179 after ``u_ref_wait.count[10]``. The edit names the new
logic cells ``eco3_*``.

Scan test
---------

The block's production test is a stuck-at scan test of the routed netlists
as built: the tile of release 1.1 and the ECO'd top of release 1.2, with
eight tiles in the flat block. The design has no test logic beyond its scan
chains and the test enables of its clock gates, and this section describes
the test that those allow. The patterns come from LFSRs and a deterministic
top-off, and the project's own fault simulator in ``dft/`` grades them.

Procedure
~~~~~~~~~

A pattern is a load, one capture and an unload, and the unload of one
pattern is the load of the next.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - Clocks
     - Inputs
     - Compared
   * - load
     - 1
     - ``clk`` and ``ctl_clk`` together, one rising edge a cycle, 100 MHz,
       one cycle for each flop of the longest chain
     - ``scan_in[c]`` takes chain c's next bit; every other data input holds
       the pattern's value; ``rst_n`` and ``ctl_rst_n`` are 1
     - nothing
   * - capture
     - 0
     - one rising edge of ``clk`` and of ``ctl_clk`` at the same time, as in
       the functional relation, where each ``ctl_clk`` edge meets a ``clk`` edge
     - ``scan_in`` is 0, the rest as in the load
     - every output port, before the capture edge
   * - unload
     - 1
     - as in the load
     - as in the load
     - every ``scan_out[c]``, before each shift edge

The longest chain sets the shift length: 297 cycles in the flat block and
290 in the tile. A shorter chain takes its first bits straight through to
its output, and those bits are not compared. The block's two resets are
asynchronous and stay released, so the two reset synchronizers
(``u_core_reset``, ``u_ctl_reset``), the only flops off the chains, hold
their released state through the test. A tile alone has a synchronous
``rst_n``, which its patterns drive like any other data input.

In the capture, ``scan_en`` is 0 at the clock gates' test enables, so each
gate passes the capture edge only where its enable, latched while the clock
is low, is 1. A flop behind a closed gate keeps its loaded value, and the
unload shows that value. The tiles' clock pins are gated at the top, so a
tile flop captures only where both its tile's gate and its own are open.

The bank macros are written in every shift cycle with data that the test
does not model, so their read data is taken as unknown in every capture,
and their inputs are not observed. Every value that depends on the read
data is masked where it reaches an output or a flop.

The first pattern is the chain test: a load and an unload in one, with
``scan_en`` at 1 for twice the shift length and no capture. Each chain must
show its input bits after its own length, with its polarity.

Fault model
~~~~~~~~~~~

The faults are stuck-at-0 and stuck-at-1 on every pin of every cell of the
routed netlists: the standard cells, the clock tree and hold buffers, the tie
cells and the bank macros' pins. Filler, tap and decap cells are not in the
netlists and carry no signal. A flat block has 1,541,752 faults, and a tile
alone 153,448.

The list is collapsed by equivalence (A Modified Parallel Fault Simulator
for Combinational Circuits, chapter III, Fault Collapsing and Classification):
a net with one reader joins its driver's output fault to the reader's pin
fault, and an input stuck at a value that fixes a single-output cell's
output joins that output fault. Cell functions are read from the kit's
Liberty, where it lies, when the model is built.

The fault simulator grades 64 patterns a word in three-valued logic, with
the bank macros' read data unknown, and drops each fault at its first
detection (the same reference, chapter II, Parallel Simulation). Every fault
ends in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning, and the proof where untestable
   * - detected (capture)
     - a random or top-off pattern gives a known output or captured bit that
       differs from the good one
   * - detected (chain test)
     - the pin lies on a chain's shift path (``SI``, ``QN`` and the buffers
       between flops) or on the clock path of a chain flop, where either
       stuck value makes the chain's output constant or the flops still;
       or a flop's ``SE`` stuck at 0, where a cycle-by-cycle simulation of
       the chain test shows the flop loading ``D`` to a known, wrong value
   * - untestable, tied
     - the stuck value is the node's value by constant propagation from the
       tie cells alone, whatever the inputs and the flops hold
   * - untestable, no path
     - no path from the pin to an output or to a chain flop's ``D``, ``SI``,
       ``SE`` or clock gate enable (the gate's ``ENA`` or ``SE``, which a
       capture shows where a flop behind it holds instead of loading); in
       a capture only ``D`` and the gate enable are observed, so the set is
       larger than needed and the rule stricter
   * - untestable, macro data
     - a bank macro's read data pin, unknown in every pattern
   * - untestable, duplicate pin
     - the pin shares its net with another pin of the same cell, and the
       cell's function with the pin stuck equals its function with the pin
       on the net, for every value of its other inputs
   * - untestable, redundant or blocked
     - a complete search (PODEM) finds no test; a second search with the
       macros' read data free tells blocking by the macros from redundancy,
       and a third with the resets free too moves a fault that the released
       resets hide to not detected
   * - not detected
     - the search gave up at its backtrack limit; the released resets hold
       the node at the stuck value; or the fault shows only in shift (a
       scan enable net at its capture value, a clock gate's test enable at
       0, a flop's ``SE`` at 0 whose chain-test run stays unknown)

A class takes the first verdict of this order: the shift or clock path of a
chain flop, the clock of a flop off the chains (not detected), duplicate
pin, macro pin, tie, release, no path, the chain test's ``SE`` simulation,
shift only, the random patterns, the top-off's search. A
flop's ``SE`` stuck at 0 counts as detected only where the chain test
simulation gives a known, wrong value that reaches ``scan_out`` within the
chain test's cycles.

Fault coverage is the detected faults over all faults. Test coverage is the
detected faults over all but the untestable ones. Every figure counts the
uncollapsed faults.

Patterns
~~~~~~~~

Each chain has an LFSR of its own with the primitive polynomial
x^32 + x^22 + x^2 + x + 1 in Galois form (Optimal Design of VLSI Structures
with Built-In Self Test Based on Reduced Pseudo-Exhaustive Testing, chapter
2, Shift Register with Linear Feedback and Primitive Polynomials). It steps
once a shift cycle, and its output bit is that cycle's ``scan_in`` bit. The
LFSR of chain c starts 2^24 c steps after the seed on the same sequence, so
no two chains share bits within the 2^24 bits that each uses (the flat
block's longest run uses 1.22 million). One more LFSR on the same sequence,
2^24 x 200 steps after the seed, gives the data inputs their values, one
step a bit in port order, once a pattern, and the top-off fills its free
bits from 2^24 x 201 steps on. The seed and the pattern counts are in
``dft/seeds.txt``:

.. list-table::
   :header-rows: 1

   * - Run
     - Random patterns
     - Seed
   * - ``tile``
     - 1,024
     - 0x1d5a7c01
   * - ``flat``
     - 4,096
     - 0x1d5a7c01

The top-off targets the faults that the random patterns leave with PODEM,
2,000 backtracks a fault and again with the larger limit of
``dft/seeds.txt`` for those that give up. Each test found is extended to
other faults of its group of 512 before its free bits are filled from the
fill LFSR, and every batch of patterns is fault-simulated to drop what it
catches.

A pattern costs one shift length plus one capture cycle, and the chain test
two shift lengths. With a final unload, the tester time at 100 MHz is
(3 + P) L + P cycles of 10 ns for P capture patterns and shift length L.

Aims
~~~~

The aims are the test's and not the specification's: a test coverage of at
least 95% from the random patterns, and of at least 98% after the top-off,
for the tile alone (its ports as the tester's), for the top's own logic and
for the flat block, which is the figure that counts. The top's own logic is
graded in the flat block, with the tiles around it.

Checks of the test
~~~~~~~~~~~~~~~~~~

* The fault count must equal twice the pins of the routed netlists' cells,
  counted from the netlist text and the kit's Liberty apart from the model.
* The response file's writer fault-simulates every fault proven untestable
  on every pattern, and fails if a pattern detects one.
* The replay runs a sample of the patterns (the chain test, random and
  top-off patterns) in the simulator on the routed netlists through the
  scan ports and compares every unloaded and compared bit with the good
  responses. Only the response file's unknowns are masked, and the bank
  macros read X there, so a bit that depends on read data but is not
  masked fails.
* The replay injects single faults one at a time: faults marked detected
  must fail at exactly the bits that the fault simulator predicts, and
  faults marked untestable or not detected must pass.

Signal integrity
----------------

Sign-off times the extracted layout by the cell tables alone, so a
neighbour that switches in a net's window is not seen. The block's wires
are dense: on the top's buses over the tiles up to 80% of a net's wire
capacitance is to its neighbours, and on the tile's port nets about 70%.
This section states how the project times crosstalk, bounds glitches, and
fixes what fails. Release 1.4 applies it to the released layouts.

Extraction
~~~~~~~~~~

Each routed level is extracted as sign-off extracts it: OpenRCX with the
platform's rules, the cut resistance of the platform's RC script, and every
coupling above the extractor's threshold kept by net pair
(``si/extract_pairs.tcl``). The tile's file equals sign-off's byte for byte
apart from its date. ASAP7 has one set of rules, so one file serves the
three corners. The flat block reads the tile's file under each of the eight
instances.

Views of the timing
~~~~~~~~~~~~~~~~~~~

Every level is timed in every mode at SS, TT and FF in three views, which
differ only in their parasitics and the timer's crosstalk terms
(``si/crosstalk_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - View
     - Couplings
   * - quiet
     - grounded at their value, as sign-off reads them
   * - window
     - grounded at twice their value on the late side and at zero on the
       early side where the victim's switching window meets the
       aggressor's, at their value elsewhere; a clock net's couplings
       always switch
   * - tool
     - the layout tool's own crosstalk terms on data nets, with the clock
       nets' couplings switched as in the window view

The window view is the project's crosstalk figure. A Miller factor of 2 is
the usual bound for a neighbour that switches the other way with the same
slew, and 0 for one that switches the same way (A. B. Kahng, S. Muddu and
E. Sarto, "On switch factor based analysis of coupled RC interconnects",
DAC 2000). A net's window runs from its driver's earliest arrival to its
latest arrival plus its slowest slew, taken from the quiet run and folded
onto the mode's shortest clock period. Crosstalk moves the neighbours' edges
and widens their windows, so the window view is timed twice: the second
pass takes its windows from the first pass's arrivals, and its figures are
the ones of record. A third pass was not needed on the tile, where the
second moved the worst slack by 0.1 ps. The port budgets count from their
reference registers' quiet clock in both passes, because the register
outside that launches or captures a port's data is not on the block's
clock tree. A clock net switches twice a period,
and every neighbour that switches at all meets it. A net that never
switches (a tie, a constant) meets nothing. A coupling to a net that has no
window counts as meeting.

The aim is a setup and hold slack of at least 0 in the window view, in
every mode at SS, TT and FF, for the tile, the top and the flat block, with
the constraints' clock uncertainty and 5% derates applied on top of the
switched couplings (``make crosstalk-report`` fails where it is not met).

The tool view is kept beside it because the layout tool's timer was built
for this job, and its figure is what a repair under its crosstalk terms
would chase. Its model is not documented in physical terms: it leaves
propagated clock nets out, and on the tile it adds up to 20 ps to a stage
whose net has 0.04 fF of coupling. The ngspice cross-check below judges
both views.

The quiet run must reproduce sign-off before any crosstalk figure is used:
the worst setup and hold slack at the registers within 0.5 ps in every mode
and corner, against sign-off's own figures for the tile and the ECO'd top.
The port budgets are taken from sign-off's effective constraints, because
the constraints' helper picks the budgets' reference register from the mean
clock arrival, and in the layout tool it leaves the tiles' registers out of
that mean. Output ends are compared too but listed apart: the two timers
take the reference register's clock on opposite sides for an output budget,
which moves the tile's output slack by 7 to 31 ps. The flat block has no
sign-off figure. Its quiet run is compared with the project's flat timing
and the differences are listed.

Crosstalk on the clock trees is reported as the change of the latest and
earliest arrival at the registers and of the skew. The clock nets are
routed with the default rule: they have neither extra spacing nor shields.

Cross-check in ngspice
~~~~~~~~~~~~~~~~~~~~~~

At least three delay victims and three glitch victims are built in ngspice
from the kit's device models and cell netlists: the victim's driver and
receivers, its extracted RC and couplings, and its strongest aggressors,
each driven by its own cell and RC, switching against it
(``si/spice_crosstalk.py``). The aggressors' alignment is swept for the
worst delay. A timer figure agrees with ngspice where the delay change is
within 20% or 2 ps of ngspice's, whichever is larger, and a glitch bound
agrees where it is at or above ngspice's peak. A disagreement is listed with
its figures.

Noise
~~~~~

No tool reports glitches, so the project bounds them for every net with a
coupling (``si/noise_bound.py``). For a victim held low (or high) by its
driver, the peak is at most

.. math::

   V_{peak} \le \min\Bigl(V_{DD}\sum_i \frac{C_{c,i}\,(R_{hold} + R_{wire,i})}{t_{r,i}},\;
   V_{DD}\,\frac{\sum_i C_{c,i}}{C_{total}}\Bigr)

The first term is Devgan's metric (A. Devgan, "Efficient coupled noise
estimation for on-chip interconnects", ICCAD 1997), an upper bound for RC
trees with ramp aggressors. The second is the charge-sharing limit of a
step. Each term comes from:

.. list-table::
   :header-rows: 1

   * - Term
     - Source
   * - :math:`C_{c,i}`
     - the couplings to aggressor i in the extracted file
   * - :math:`R_{wire,i}`
     - the least resistance from the driver to the coupling node
   * - :math:`R_{hold}`
     - the driver's largest delay and transition slope against load at the
       smallest input slew in the corner's Liberty, over every arc, divided
       by ln 2 and by the ln of the transition thresholds; a port takes its
       driving cell; a tie cell's net takes the charge-sharing limit
   * - :math:`t_{r,i}`
     - the aggressor's fastest slew at the corner
   * - :math:`C_{total}`
     - the net's extracted capacitance and its receivers' pin capacitance

Every aggressor is taken to switch at once in the same direction. The bound
is held against the noise margin of the receiving pin's class, from a DC
sweep of the kit's cell netlists in ngspice (``si/noise_margin.py``, which
writes ``si/noise_margins.tsv``). The margin is the unity-gain noise margin
of the pin's input stage (J. M. Rabaey, A. Chandrakasan and B. Nikolic,
Digital Integrated Circuits, 2nd ed., section 5.3): the input voltage at
which the stage's gain reaches -1, against the held level. The smallest
margin of each class, in volts:

.. list-table::
   :header-rows: 1

   * - Class
     - SS held low
     - SS held high
     - FF held low
     - FF held high
   * - clock pin
     - 0.231
     - 0.275
     - 0.279
     - 0.339
   * - clock gate
     - 0.276
     - 0.279
     - 0.323
     - 0.364
   * - asynchronous reset
     - not swept
     - 0.249
     - not swept
     - 0.287
   * - scan enable
     - 0.192
     - 0.275
     - 0.221
     - 0.338
   * - register data
     - 0.212
     - 0.245
     - 0.248
     - 0.284
   * - logic input
     - 0.194
     - 0.234
     - 0.231
     - 0.289

A glitch counts where it reaches a clock pin or a clock gate, an
asynchronous reset, ``scan_en`` or a register's data pin. A data pin counts
only where an aggressor's window meets the register's window, from the
capture edge less its setup time to the edge plus its hold time. A net
through buffers and inverters counts in the highest class that its tree
reaches. A net into other logic over its gate's margin is listed and not
counted. Every net over its margin that counts gets the ngspice check, the
worst first.

The noise script must fail on a planted net: a copy of the tile's
extraction with a 159 fF coupling from the clock port's net to a fast data
net (``si/noise_self_check.py``).

Fixes
~~~~~

Each failing class is fixed at its cause, wires before cells, by a
scripted ECO on the released routed databases (``flow/si/route.tcl``, then
``flow/si/repair.tcl``), in the manner of the release 1.2 ECO. The fix
lists are generated from the window view (``si/si_fixes.py``) and kept with
the ECO.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - data victims
     - a net on a failing path whose coupling is 30% (tile) or 75% (top)
       or more of its capacitance is routed again with twice the layer's
       spacing; the router has no shield rule, so spacing is the wire fix.
       At the top a lower share overflowed the global route (30%: about
       90,000 tracks; 60%: about 34,000)
   * - clock nets
     - keep their wires. Routed again with twice the spacing after the tree
       was balanced, they moved every insertion delay, and their coupling
       fell by 8% only, since most of it is to crossing wires on the layers
       above and below (trials si-2 and si-9 in ``runs/crosstalk.rst``).
       At both levels every driver of the clock tree takes LVT in place of
       RVT, same footprint: a faster driver loses less to its couplings
       (si-10). The tile's tree takes it too, so that the tiles' registers
       move with the top's: with the top's tree alone in LVT, the mean
       arrival over every register, from which the flat block counts its
       port budgets, fell 41 ps behind the top's reference register, and
       the flat block's input setup failed (si-16, si-19). A spacing rule
       for the tree belongs to the next build of a level
   * - late victims with slow drivers
     - every cell of drive 2 or less on a failing setup path that is on no
       failing hold path takes the next faster threshold of the same
       footprint, so that no cell moves
   * - what wires and thresholds leave failing
     - hold, then setup repair by buffers against the window view of the
       slow and fast corners, every start cell locked and unsized; the new
       cells are named ``si_*`` (``si2_*`` in a second round)
   * - port budgets in the repair
     - at the top the repair takes sign-off's port budgets, the late side
       from the slow corner's constraints and the early side from the fast
       corner's, each counting from its reference register and set back by
       the window view's move of that register's clock, as the analysis at
       that corner measured it (``si/fix_budgets.tcl``). The hold repair
       aims at 40 ps of setup slack, and a repair round ends by mending the
       slew and load limits that its new cells break
   * - layer
     - each level keeps its layers (M1 to M6 in the tile, M2 to M7 at the
       top); M8 and M9 carry the power grid

The tile's chain (``make si-tile``) is one round: its list, the window view,
one repair with the layout flow's budgets, whose reference registers'
clock the window view shifts, so that repair sees more failing hold ends
than the analysis and adds more buffers than the analysis asks for. The
top's chain (``make si-top``) is two rounds: its list, the window view, a
repair, a second list of wires and thresholds from the window view of the
repaired top, the window view, a second repair. Every fixed database is
extracted and timed again in all three views before it is judged.

The fixed tile is the start of a fixed top only where the tile changes, and
the top and the flat block then read the fixed tile's views
(``make si-views-tile``, whose abstract must equal release 1.3's).

The ECO keeps ports, pins, pin order, outline and placement, and moves no
start cell. Its goals are derived from the trials before the run of record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile goal
     - Reason
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_removed``
     - 0
     - nothing is removed
   * - ``cells_resized``
     - at most 328
     - the threshold swaps in ``flow/si/ime_tile_fixes.tcl``: 297
       clock-tree drivers and 31 weak drivers
   * - ``cells_added``
     - at most 520
     - a third over trial si-19's 388 buffers
   * - ``nets_rerouted``
     - at most 1,800
     - twice the 139 spaced nets and the 760 nets that si-19's repair
       created or rewired, as for release 1.2's ECO, so that the router
       may move a neighbour for each

The top's goals (``signoff/ime_si.toml``) are derived in the same way from
trial si-19, whose chain ``make si-top`` is, on the tile of ``make si-tile``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top goal
     - Reason
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_removed``
     - 0
     - nothing is removed
   * - ``cells_resized``
     - at most 1,929
     - the threshold swaps in ``flow/si/ime_fixes.tcl``: 1,066 clock-tree
       drivers and 863 weak drivers
   * - ``cells_added``
     - at most 12,500
     - a third over si-19's 9,355 buffers of two rounds (7,917 and 1,438)
   * - ``nets_rerouted``
     - at most 32,800
     - twice the 406 spaced nets and the 13,315 and 2,664 nets that the
       two repair rounds created or rewired
