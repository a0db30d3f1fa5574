Nadorite-IME integration notes
==============================

Nadorite-IME sits between the fetch unit, which sends the source superblock,
and the reference cache, which sends the search area. Its results go to the
mode decision. This page tells you how to clock, reset and feed the block.
The stream formats and the registers are in the interface specification.

Clocks
------

Drive ``clk`` at 1.35 GHz (740.7 ps) and ``ctl_clk`` at half that frequency
from the same source, divided outside the block. Every rising edge of
``ctl_clk`` must meet a rising edge of ``clk`` at the block's pins, within the
clock uncertainty of 22 ps for setup and 8 ps for hold. The block is timed
with the two clocks as synchronous, so the AXI4-Lite registers reach the core
without synchronizers. Which ``clk`` edge is the shared one does not matter.

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1.

Resets
------

Each clock has its own reset pin. Assert ``rst_n`` for at least 8 ``clk``
cycles and ``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles. Both may be
asserted at any time, in either order, and released in either order, because
each is synchronized in its own domain and neither creates a command or an
event in the other. Release them while both clocks run.

At power-up every register is unknown, so hold both resets asserted until
both clocks run, and release neither until both have been asserted. A domain
that runs before its own reset has acted can send the other false commands or
events, which the registers would then show in ``STATUS``, ``DONE_COUNT`` and
``LAST_TAG``. After that first reset, either reset may be asserted alone.

A reset of the core alone drops the superblocks in flight and all unsent
results. Reset the fetch unit and the reference cache with it, or let them go
on: the block resynchronizes on the next first beats whose tags agree, so it
never pairs one superblock's source with another's reference.

Feeding the block
-----------------

The fetch unit must send the source of a superblock as 1,024 beats, region by
region in walk order, with ``src_tuser[0]`` and the superblock's tag on the
first beat and ``src_tlast`` on the last. The reference cache must send the
reference beats of the same superblock in the order of the interface
specification, with ``ref_first`` and the same tag on the first beat. Use a
new tag for each superblock (a count modulo 16 serves): the block compares
tags to align the two streams after a reset or an error.

The source may run ahead of the reference. The block takes the source of the
next region while it walks the current one, so the fetch unit should keep its
stream valid to avoid stalls at region boundaries. The reference cache
should keep ``ref_valid`` high through a superblock: at one beat per cycle a
superblock takes 16,864 cycles, against a budget of 17,500 cycles for 8K at 30
frames a second.

Taking results
--------------

Hold ``res_tready`` high to take the results at the block's rate. A region
gives at most 260 results, spread over the next region's 1,054 cycles, so one
beat in four suffices on average. If you stop the result stream, the block
finishes the walk of the current region and then waits at the region's last
candidate: no result is lost.

Errors
------

A misplaced marker on either stream aborts the superblock in progress, sets
``STATUS.src_error`` or ``STATUS.ref_error`` and ``STATUS.aborted``, and
makes both receivers look for first beats with equal tags. You see a prefix
of the aborted superblock's results without ``res_tlast``. Read
``DONE_COUNT`` and ``LAST_TAG`` to see which superblocks completed. Write 1
to ``COMMAND.abort`` to drop the current superblock yourself, for example
after a seek in the stream.

Hand-off views
--------------

The hand-off contains, for each level, the GDS, the LEF, Liberty for the
slow, typical and fast corners, the netlist, the SPEF and the SDC of each
mode. The tile's views are needed only to rebuild the top.
