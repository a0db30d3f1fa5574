Nadorite-IME interface
======================

Nadorite-IME searches 1,024 integer motion vectors for one 128x128 superblock
and reports, for every AV1 block shape inside the superblock, the smallest sum
of absolute differences (SAD) and the vector that gave it. It also reports the
sums of the T-shaped partitions. This page gives what you see at the ports and
in the registers. It is complete enough to build a checker from.

The parameter ``SOURCE_ROWS`` (``R`` below) is 8 in the delivered build. The
value 4 is also supported, at half the throughput. Other values are rejected at
elaboration.

Ports
-----

Every port but ``ctl_*`` and ``ctl_rst_n`` belongs to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``ctl_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2 outside the block
   * - ``ctl_rst_n``
     - in
     - 1
     - AXI4-Lite reset, asynchronous assertion, active low
   * - ``src_tdata``
     - in
     - 128
     - 16 source pixels, pixel ``p`` in bits ``8p+7:8p``
   * - ``src_tuser``
     - in
     - 5
     - bit 0 marks the first beat of a superblock, bits 4:1 carry its tag
   * - ``src_tlast``
     - in
     - 1
     - marks the last beat of a superblock
   * - ``src_tvalid``, ``src_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``ref_data``
     - in
     - 512
     - four lanes of 16 pixels, pixel ``p`` of lane ``c`` in bits ``128c+8p+7:128c+8p``
   * - ``ref_first``
     - in
     - 1
     - marks the first beat of a superblock
   * - ``ref_tag``
     - in
     - 4
     - superblock tag, read only with ``ref_first``
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - valid/ready handshake
   * - ``res_tdata``
     - out
     - 64
     - one result, format below
   * - ``res_tlast``
     - out
     - 1
     - marks the last result of a superblock
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``ctl_awaddr``, ``ctl_araddr``
     - in
     - 8, 8
     - AXI4-Lite byte addresses
   * - ``ctl_awvalid``, ``ctl_awready``, ``ctl_wvalid``, ``ctl_wready``
     - in, out, in, out
     - 1 each
     - write address and data handshakes
   * - ``ctl_wdata``, ``ctl_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``ctl_bresp``, ``ctl_bvalid``, ``ctl_bready``
     - out, out, in
     - 2, 1, 1
     - write response
   * - ``ctl_arvalid``, ``ctl_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``ctl_rdata``, ``ctl_rresp``, ``ctl_rvalid``, ``ctl_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data and response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 200, 200
     - scan chains; chain ``20n+j`` is chain ``j`` of tile ``n``, chains 160 to 199 are the top's own

Every handshake follows the AXI rules: a transfer happens in a cycle in which
valid and ready are both 1, and a source holds its valid and data until the
transfer. A ready may depend on the matching valid.

Coordinates and the walk
------------------------

Pixel coordinates ``(x, y)`` count from the top-left pixel of the superblock.
The source covers ``0 <= x, y <= 127``. The reference is addressed in the same
coordinates and reaches ``-32 <= x <= 158`` and ``-8 <= y <= 134``.

The superblock is processed as regions of 64 columns by ``H = 2R`` rows, in
walk order. At ``R = 8`` there are 16 regions in raster order: region ``r``
has ``x0 = 64 (r mod 2)`` and ``y0 = 16 (r div 2)``. At ``R = 4`` there are 32
regions, the left half top to bottom and then the right half: ``x0 = 64 (r div
16)`` and ``y0 = 8 (r mod 16)``. Each region splits into eight slices of 16 x
``R`` pixels, one per tile. Tile ``n = 4t + c`` holds slice row ``t`` (0 north,
1 south) and slice column ``c``.

For every region the engine walks the same 1,024 candidate vectors. Walk index
``k`` has row ``i = k div 64`` and position ``j = k mod 64``. The vector is
``dy = i - 8`` and ``dx = j - 32`` on even rows or ``dx = 31 - j`` on odd rows,
so the walk is serpentine and adjacent walk indices differ by one step. A
shape instance at ``(x, y)`` of size ``w x h`` has, for walk index ``k``, the
SAD

  SAD(k) = sum of \|src(x + a, y + b) - ref(x + a + dx, y + b + dy)\| over 0 <= a < w, 0 <= b < h.

Its result is the smallest SAD over the 1,024 candidates. Among equal sums the
earliest walk index wins, because a candidate replaces the running minimum only
when its SAD is strictly smaller.

Source stream
-------------

A superblock is ``1024`` beats at ``R = 8`` (16 regions of 64 beats) and the
same 1,024 beats at ``R = 4`` (32 regions of 32 beats). The beats of a region
run through its rows ``y = y0 .. y0+H-1`` and, within a row, through the tile
columns ``c = 0 .. 3``. Beat ``4b + c`` of a region carries ``src(x0 + 16c + p,
y0 + b)`` as pixel ``p``. The first beat of a superblock has ``src_tuser[0] =
1`` and its tag in ``src_tuser[4:1]``. The last beat has ``src_tlast = 1``.
Bits 4:1 are read only on a first beat, and may hold any value on the others.

The source runs up to one region ahead of the reference. ``src_tready`` is 0
while the engine holds a loaded region that the walk has not yet taken, and
while the core is in reset. It is also 0 in the first cycle in which
``src_tvalid`` is 1 after a cycle in which it was 0, so a stream that drops
its valid loses one extra cycle when it resumes.

Reference stream
----------------

Each beat carries one 16-pixel lane for each tile column ``c``. A superblock
is 1,054 beats a region, in the order below, for 16,864 beats at ``R = 8`` and
33,728 at ``R = 4``. The first beat of a superblock has ``ref_first = 1`` and
the superblock's tag on ``ref_tag``.

For each region, in walk order:

1. Fill, 16 column beats ``f = 0 .. 15``: lane ``c`` carries the column
   ``x = x0 + 16c - 32 + f``, pixel ``p`` at ``y = y0 - 8 + p``.
2. For each walk row ``i = 0 .. 15``: 63 step beats, then, for ``i < 15``, a
   north row beat and a south row beat.

   - A step beat to the vector ``(dx, dy)`` on an even row is a column beat
     with ``x = x0 + 16c + dx + 15``. On an odd row it has ``x = x0 + 16c +
     dx``. Pixel ``p`` lies at ``y = y0 + dy + p``.
   - The vertical step to ``dy`` keeps ``dx``. Its north row beat carries,
     as pixel ``p`` of lane ``c``, the pixel at ``x = x0 + 16c + dx + p`` and
     ``y = y0 + dy + R - 1``. Its south row beat carries the same columns at
     ``y = y0 + dy + 2R - 1``.

Pixels ``p >= 2R`` of a column beat are not used and may hold any value. The first candidate of a
region is complete with the last fill beat, each step beat completes one
candidate, and each south row beat completes the first candidate of the next
row.

The receiver holds up to two reference beats ahead of the walk. The engine
waits at a region's first fill beat until that region's source is loaded,
and at a region's last step beat while its last candidate is held back for
the result stream (see Flow control). Because the receiver's ready is
registered, the port takes the beat at which the engine waits and one beat
past it before ``ref_ready`` falls. ``ref_ready`` is also 0 while the core is
in reset. Like ``src_tready``, it is 0 in the first cycle of ``ref_valid``
after a cycle without it, which costs nothing while the cache keeps
``ref_valid`` high. So ``ref_ready`` is 1 only in a cycle that follows a
cycle with ``ref_valid`` 1.

Beats held in the receiver are judged when the engine reaches them. A
reference error in a held beat is reported, and acts, only then.

Alignment, errors and aborts
----------------------------

A superblock starts only when the source's first beat and the reference's
first beat carry the same tag. Each receiver is in one of three states:
seeking (it takes and drops every beat up to the next first beat), in a
superblock, or waiting for a first beat after a complete superblock.

- After a core reset, after an abort and when the engine starts, both
  receivers are seeking. Beats dropped while seeking are not errors.
- When both receivers stand at a first beat and the tags differ, the stream
  whose tag is older drops its superblock and seeks again. Tag ``a`` is older
  than ``b`` when ``(b - a) mod 16`` is between 1 and 8. At a distance of
  exactly 8 the source's superblock counts as the older and is dropped.
- The tags are compared once the walk before has ended. The stream with the
  older tag drops its superblock at the second ``clk`` edge after both
  receivers stand at their first beats, and beats that it takes before then
  still belong to that superblock (an early ``src_tlast`` there is a source
  error). With equal tags the walk starts once the source's first region is
  loaded.
- A source error is a first beat inside a superblock, ``src_tlast`` on any
  beat but the 1,024th, a 1,024th beat without ``src_tlast``, or a beat
  without a first marker where a first beat is due. A beat with both
  ``src_tuser[0]`` and ``src_tlast`` is a source error in every state,
  seeking included, and is dropped. A reference error is ``ref_first``
  inside a superblock, or a beat without ``ref_first`` where a first beat is
  due.
- An error, or the ``abort`` command, aborts every superblock whose last
  candidate has not been walked, in both receivers and in the engine, and sets
  the matching ``STATUS`` bits. A beat that caused an error by carrying a
  first marker is kept as the first beat of the next superblock, also when
  the abort command or the other stream's error acts at the same edge. Any
  other beat that caused an error is dropped, and that receiver seeks.
- The results of an aborted superblock stop at a beat boundary: you see a
  prefix of its results, possibly empty, and no ``res_tlast``. A superblock
  whose last candidate was walked before the abort completes with all its
  results.
- The abort's edge is the first ``clk`` edge after the ``ctl_clk`` edge at
  which the command's write is taken, or the edge at which a source error's
  beat is taken. Beats taken at that edge or before belong to the aborted
  superblocks, and beats taken after it to the next ones. A superblock
  completes only if its last reference beat was taken before the abort's
  edge and its last candidate was not then held back for the result stream.
  One whose last beat is taken at that edge, or whose last candidate is
  still held back, is aborted although the port took all its beats.

Because the source is at most one superblock ahead, a superblock whose first
source beat was taken before an abort or a core reset is dropped, and the
engine resumes with the oldest superblock whose two streams both start after
it.

Result stream
-------------

Each beat is one result:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 21:0
     - ``sad``
     - smallest SAD, or for a partition the sum of its three pieces' smallest SADs
   * - 27:22
     - ``mv_x``
     - ``dx`` of the winning vector, two's complement; 0 for a partition
   * - 32:28
     - ``mv_y``
     - ``dy`` of the winning vector, two's complement; 0 for a partition
   * - 37:33
     - ``pos_x``
     - ``x / 4`` of the instance's top-left pixel (a partition's square's)
   * - 42:38
     - ``pos_y``
     - ``y / 4`` of the instance's top-left pixel (a partition's square's)
   * - 47:43
     - ``shape``
     - shape code, table below; for a partition, the square's code
   * - 49:48
     - ``kind``
     - partition kind; 0 for a shape
   * - 50
     - ``partition``
     - 1 for a partition sum
   * - 54:51
     - ``tag``
     - the superblock's tag
   * - 63:55
     - zero
     -

Shape codes, as width x height:

.. list-table::
   :header-rows: 1

   * - Code
     - Shape
     - Code
     - Shape
     - Code
     - Shape
   * - 0
     - 4x4
     - 8
     - 16x16
     - 16
     - 16x64
   * - 1
     - 4x8
     - 9
     - 32x8
     - 17
     - 32x64
   * - 2
     - 8x4
     - 10
     - 32x16
     - 18
     - 64x64
   * - 3
     - 8x8
     - 11
     - 64x16
     - 19
     - 128x64
   * - 4
     - 16x4
     - 12
     - 8x32
     - 20
     - 64x128
   * - 5
     - 16x8
     - 13
     - 16x32
     - 21
     - 128x128
   * - 6
     - 4x16
     - 14
     - 32x32
     -
     -
   * - 7
     - 8x16
     - 15
     - 64x32
     -
     -

Every instance of a shape lies on a grid of its own size, so a superblock
holds 3,401 shape instances. The partitions are reported for every square of
16x16, 32x32, 64x64 and 128x128, 85 squares with four kinds each, for 340
partition results. Kind 0 (HORZ_A) is the two top quarters and the bottom
half, kind 1 (HORZ_B) the top half and the two bottom quarters, kind 2
(VERT_A) the two left quarters and the right half, kind 3 (VERT_B) the left
half and the two right quarters. A superblock gives 3,741 result beats.

Result order
~~~~~~~~~~~~

An instance completes in the last region, in walk order, that it overlaps, and
a partition completes with its square. The results of region ``r`` are sent
after the walk of region ``r``, in four groups:

1. The instances inside one tile slice, tile by tile (``n = 0 .. 7``).
2. The other instances inside the region.
3. The instances that span regions and complete in region ``r``.
4. The partitions that complete in region ``r``, each square with kinds 0 to 3.

Within a group the order is by shape code, then ``y``, then ``x``, for
every shape (the four 32x8 instances of a region too). The last
result of the last region carries ``res_tlast``. At ``R = 8`` a region gives
168 results in group 1, 35 in group 2, up to 25 in group 3 and up to 32 in
group 4. At ``R = 4`` the counts are 56, 30, up to 56 and up to 32.

Flow control
~~~~~~~~~~~~

The results of region ``r`` are held in snapshots until they are sent. The
engine holds back the last candidate of region ``r + 1`` until every result of
region ``r`` has been sent, so no result is lost. A held ``res_tready``
stalls the reference stream one beat into the next region: the port takes
the rest of region ``r + 1`` and the first fill beat of region ``r + 2``.

Throughput
~~~~~~~~~~

With every stream ready, the engine takes one reference beat per cycle. At
``R = 8`` a superblock takes 16,864 cycles of reference beats, and the results
of back-to-back superblocks end about 16,900 cycles apart. The bound is 17,500
cycles.

Registers
---------

The registers sit on ``ctl_clk``. Only the offsets in the table are mapped.
Any other address, 0x01 for example, answers SLVERR and reads as 0. A write
changes only the bytes whose ``ctl_wstrb`` bit is 1. Every writable bit lies
in byte 0, so a write with ``ctl_wstrb[0]`` at 0 changes nothing and answers
OKAY. Writes to read-only bits are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - 31:16, 15:8, 7:0
     - RO
     - 0x494D, 0x02, ``R``
     - design code, version (0x01 in release 1.1), ``SOURCE_ROWS``
   * - 0x04
     - ``STATUS``
     - 0
     - W1C
     - 0
     - ``src_error``: a source error was seen
   * -
     -
     - 1
     - W1C
     - 0
     - ``ref_error``: a reference error was seen
   * -
     -
     - 2
     - W1C
     - 0
     - ``aborted``: a superblock or a stream position was dropped by an error or a command
   * -
     -
     - 8
     - RO
     - 0
     - ``busy``: the source receiver is inside a superblock or holds a
       loaded region, a superblock is walked, or results wait to be sent;
       reference beats held ahead of their source do not count
   * -
     -
     - 9
     - RO
     - 1
     - ``core_reset``: the core is in reset
   * - 0x08
     - ``COMMAND``
     - 0
     - WO
     - 0
     - ``abort``: writing 1 aborts, as a stream error does; reads as 0
   * - 0x0C
     - ``DONE_COUNT``
     - 31:0
     - RO
     - 0
     - superblocks completed, counted when the beat with ``res_tlast`` is taken
   * - 0x10
     - ``LAST_TAG``
     - 3:0
     - RO
     - 0
     - tag of the last completed superblock
   * - 0x14
     - ``REF_WAIT_COUNT``
     - 31:0
     - RO
     - 0
     - waits of the walk for a reference beat, counted in ``clk`` cycles
       with ``ref_ready`` 1 and ``ref_valid`` 0 (from release 1.2); cleared
       by a core reset, wraps at 2^32

An abort with no superblock in flight still sets ``aborted``, because the
receivers drop their positions.

A read whose address is taken more than 16 ``clk`` cycles after an event
shows it in ``STATUS``, ``DONE_COUNT`` and ``LAST_TAG``. A reference error
happens when the engine reaches its beat, which can be long after the port
took it while the engine waits.

Reference wait count
~~~~~~~~~~~~~~~~~~~~

``REF_WAIT_COUNT`` tells the reference cache how often the walk stands
waiting for it. It counts on ``clk``, and it is read on ``ctl_clk`` like
the other registers. A ``clk`` cycle counts when, at its closing rising
edge:

- ``ref_ready`` is 1 and ``ref_valid`` is 0, and
- the reference beat taken at the edge before belongs to a superblock that
  the engine walks, and is not that superblock's first beat.

Because ``ref_ready`` is 1 only after a cycle with ``ref_valid``, and a
beat is held until it is taken, every counted cycle follows a taken beat,
and the second condition names that beat. A gap in ``ref_valid`` during a
walk therefore counts once, whatever its length: the count is the number of
times the walk found no beat. A gap of ``n`` cycles costs the walk ``n + 1``
cycles, because ``ref_ready`` is 0 in the first cycle of ``ref_valid``
after it. A walked superblock is one
that starts (both streams stand at first beats of one tag, see Alignment,
errors and aborts). Its beats run from its first beat to its last beat
(16,864 at ``R = 8``) and end early as follows:

- A reference error inside a walked superblock (a beat with ``ref_first``)
  ends them with the beat that makes the error. That beat belongs to the
  aborted superblock, even when it becomes the first beat of the next one.
  A beat without ``ref_first`` where a first beat is due belongs to no
  superblock and never counts.
- A source error, taken at the source port at edge ``s``, ends them with the
  beat taken at edge ``s`` or before.
- An ``abort`` written at the ``ctl_clk`` edge ``w`` at which the write is
  taken ends them with the beat taken at the first ``clk`` edge after ``w``
  or before.

Beats that a receiver drops while it seeks, and beats of a superblock whose
tag is dropped as the older one, never count. Because each counted cycle
follows a taken beat, no two counted cycles are adjacent.

A read of ``REF_WAIT_COUNT`` returns the cycles counted at ``clk`` edges up
to and including the ``ctl_clk`` edge before the one at which the read's
address is taken. A cycle counted at the same edge as the address, or at the
``clk`` edge between the two ``ctl_clk`` edges, is seen by the next read.

When requests meet:

- A write of 1 to a ``STATUS`` bit in the same ``ctl_clk`` cycle as the event
  that sets it leaves the bit set.
- An ``abort`` written while the core is in reset has no effect.
- An ``abort`` whose write was taken acts, even when ``ctl_rst_n`` falls in
  the next cycle.
- Events of one kind less than two ``clk`` cycles apart count once.
  ``REF_WAIT_COUNT`` is not such an event count: it counts on ``clk``,
  where two counted cycles are never adjacent.
- A read of ``REF_WAIT_COUNT`` in a cycle in which the count moves returns
  the count as the rule above gives it, never a mix of the old and the new
  value.
- ``REF_WAIT_COUNT`` is read-only. A write to 0x14 answers OKAY and changes
  nothing.
- A read of ``DONE_COUNT`` never sees a carry between its halves in flight:
  ``ctl_arready`` is 0 in the ``ctl_clk`` cycle in which the upper half is
  carried.
- A core reset clears ``REF_WAIT_COUNT``. With ``rst_n`` low at two rising
  ``clk`` edges in a row, a read whose address is taken at a later edge
  returns 0 until the count moves again after the release. A read whose
  address was taken before the reset returns the value taken with the
  address, however long its data waits. An AXI4-Lite reset alone does not
  clear it.
- A write and a read may be taken in the same cycle. The read returns the
  register before the write.
- ``AW`` and ``W`` may arrive in either order. The write is taken when both
  are there, and ``ctl_bvalid`` rises in the next cycle. One write and one
  read are outstanding at most.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the core's registers on ``clk``: receivers, walk, snapshots, result
       stream, and ``REF_WAIT_COUNT``
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - every register on ``ctl_clk``: the registers above but
       ``REF_WAIT_COUNT``, the events on their way to them, and the
       AXI4-Lite state

Each reset asserts at once and is released in its own clock through two
stages. While a domain is in reset its ports accept nothing: ``src_tready``,
``ref_ready`` and ``res_tvalid`` are 0 in a core reset, and ``ctl_awready``,
``ctl_wready``, ``ctl_arready``, ``ctl_bvalid`` and ``ctl_rvalid`` are 0 in an
AXI4-Lite reset. A reset ends at the third rising edge of its own clock after
its pin rises (two synchronizer stages and a register), and the ports may
accept a transfer from the next cycle on.

A core reset alone drops every superblock in flight, and all unsent results,
without an error. The registers keep their values, except
``REF_WAIT_COUNT``, which is cleared. ``STATUS.core_reset`` reads
1 during it, and no command or event is created by it. Nor does it undo an
event: a completion whose beat with ``res_tlast`` was taken, or a source
error whose beat was taken, before ``rst_n`` fell is recorded in full, with
its ``DONE_COUNT`` and ``LAST_TAG`` or its error bit and ``aborted``.

An AXI4-Lite reset alone clears the registers and any transfer in flight on
that port. The engine goes on, events during that reset are not counted, and
no command is created by it.

At power-up both resets must be asserted before either is released. A domain
that runs before its first reset can create false commands or events in the
other, so the statements above about one reset alone hold once both domains
have been reset.

The two clocks
--------------

``ctl_clk`` has half the frequency of ``clk``, and each of its rising edges
meets a rising edge of ``clk`` at the pins. The block does not depend on which
``clk`` edge that is. Commands from the registers and events from the core
cross as toggles that are detected once. Levels (``busy``, ``core_reset``,
``LAST_TAG``) cross directly.
