Scan flush of the routed netlists
=================================

``make scan-flush-tile`` and ``make scan-flush-top`` (``tools/scan_flush.mk``)
run ``scripts/scan_flush.py``, which reads the netlists and the chain files,
writes the chain tables and a wrapper for the bench ``tests/scan/scan_flush_tb.sv``,
runs the simulation and judges what each ``scan_out`` showed. The netlists and
chain files are make variables (``SCAN_FLUSH_TILE_V``, ``SCAN_FLUSH_TILE_CHAINS``,
``SCAN_FLUSH_TOP_V``, ``SCAN_FLUSH_TOP_CHAINS``). By default they are the
flow's current outputs. Results go to ``build/scan_flush/LEVEL``.

How it runs
-----------

* The simulator runs four-state, at zero delay, on 4 threads (command in
  ``tools/scan_flush.mk``). The kit's
  RVT cell models are read from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
  where they lie. The kit has no LVT or SLVT models, so the script writes each
  ``_L`` or ``_SL`` cell that is used into ``derived_cells.v`` in the run
  folder, as its ``_R`` twin's model under the cell's own name (102 cells for
  the tile, 172 for the top). The bank macros use ``sim/fakeram7_256x256.sv``.
  At the top, all eight ``u_tile_*`` instances are the tile's routed netlist
  ``build/ime_tile/final/ime_tile.v``. Its ports match the top's connections
  bit for bit.
* Shift mode: ``scan_en`` is 1, and every clock port of the level (``clk``, and
  ``ctl_clk`` at the top, found by tracing the CLK pins of all cells and tiles)
  runs at 10 ns from one bench clock. The ICG latches see SE=1. Other inputs
  are tied to 0, and the ``*_n`` resets to 1. Every flop starts at X.
* Polarity is taken from the netlist, not guessed. With SE=1 the kit's SDFH
  model captures ``!SI`` into QN. ``flow/scan_stitch.tcl`` joins each QN to the
  next SI. The script traces every link (scan_in to SI, QN to SI, QN to
  scan_out, and at the top, port to tile pin and tile pin to port) through
  buffers and inverters. It found only buffers on every link at both levels,
  so a chain inverts exactly when its length is odd. The same trace checks
  that each listed flop is a scan flop clocked on its chain's clock and edge,
  that every scan flop of the netlist is on exactly one chain, and that chain
  20n+j enters and leaves ``u_tile_n``'s pins j. Any difference from the
  chain file fails the level.
* Patterns: 340 shift cycles (the longest chain, 276, plus 64). Each chain gets
  random bits of its own. The first 64 bits that a chain shows once it is
  filled are checked, when the patterns are drawn, to appear nowhere else:
  not in any other chain's pattern, not at any other delay, and not in either
  polarity. A swapped, shorter or longer chain therefore shows different bits
  or X. From cycle L (the chain's length) to the end, scan_out must equal the
  bit shifted in L cycles earlier, XOR the polarity, with no X. The bench
  checks this itself (``verdict PASS/FAIL``, ``$error``). The script checks it
  again from the readings of every cycle (``scan_out.txt``) and names what a
  failing chain shows instead.
* Exit 0 is a pass and 1 is a failed chain or trace. Exit 2 means the flush
  could not run: missing netlist or chain file, an unparsed chain line, a
  netlist that could not be read, a simulator error, or no verdict. All of
  these were tried.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level, netlist
     - Chains
     - Lengths
     - Flops
   * - tile, ``build/ime_tile/final/ime_tile.v`` (16:56, 20,905 cells)
     - 20, ``clk`` rise
     - 18 x 275 (inverting), 2 x 276 (chains 9, 19)
     - 5,502
   * - top, saved ``build/snap_top7/ime.v`` (78,597 cells + 8 tiles)
     - 160 tile chains; own: 39 ``clk`` (chains 160-179, 181-199), 1 ``ctl_clk`` (chain 180)
     - tiles as above; own 27 x 248, 12 x 249, 1 x 100
     - 53,800
   * - top, flow's ``build/ime/final/ime.v`` (17:26, 80,439 cells + 8 tiles)
     - as above
     - tiles as above; own 4 x 266, 35 x 267, 1 x 100
     - 54,525

Results
-------

All three pass. Every chain's scan_out first became known exactly in cycle L,
its length. A race in the zero-delay clock trees would have shown up as an
earlier cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Simulation
     - Whole command
   * - tile
     - PASS, 20 of 20
     - 0.5-0.8 s
     - 3-4 s
   * - top, saved snapshot (about 246,000 cells)
     - PASS, 200 of 200
     - 2.0-2.7 s
     - 10-13 s
   * - top, the flow's rebuilt netlist and chain file (about 248,000 cells)
     - PASS, 200 of 200
     - 2.2 s
     - 9 s

Most of the whole command is Python reading the netlists. The four-state mode
is needed for the X check, and it runs the full top in seconds, so the
two-state ``verilate`` mode was not used.

While the top was being rebuilt, its new chain file (17:16) ran once against
the old netlist still in ``build/ime/final``, which is the same as the
snapshot. The flush failed as it should: 39 of the top's 40 own chains showed
the wrong bits, and the trace found 213 scan flops that were on no chain.
Running the snapshot netlist with the current chain file gives the same
result.

Run release-1
-------------

In run release-1 (``runs/release.rst``) both flushes ran on the routed
netlists built from a clean checkout of commit 8429750 and passed::

  scan-flush: tile: PASS: 20 of 20 chains flushed (5502 flops), 0 netlist trace faults; simulation 0.4 s, total 1.6 s
  scan-flush: top: PASS: 200 of 200 chains flushed (54525 flops), 0 netlist trace faults; simulation 1.4 s, total 5.3 s

Seen to fail
------------

``tests/scan/break_chain.py`` writes a bad copy of a netlist into
``build/scan_flush/bad/``. The flush was then run on the copy with
``SCAN_FLUSH_TILE_V`` or ``SCAN_FLUSH_TOP_V`` set to it. Every case exited 1:

.. list-table::
   :header-rows: 1

   * - Bad copy (``break_chain.py`` option)
     - What the flush reported
   * - tile, SI of flop 100 of chains 3 and 7 swapped (``--swap 3:100 7:100``)
     - chains 3 and 7 FAIL, 25 of 65 bits wrong each. Chain 3 "shows chain 7's
       pattern after 275 cycles" and the reverse. The trace also names both links.
   * - tile, SI of flop 200 of chain 12 cut (``--cut 12:200``)
     - chain 12 FAIL, X in all 65 cycles after it filled, never known
   * - tile, flop 50 of chain 9 bypassed (``--skip 9:50``)
     - chain 9 FAIL: known from cycle 275 instead of 276, "shows its own
       pattern after 275 cycles, inverted"
   * - tile, flop 100 of chain 3 with flop 101 of chain 7 (``--swap 3:100 7:101``)
     - chain 3 is one flop longer (X in cycle 275, then chain 7's pattern after
       276 cycles). Chain 7 is one shorter (chain 3's pattern after 274).
   * - top (snapshot), ports ``scan_in[44]`` and ``[45]`` crossed
       (``--swap-pins rebuffer1792/A rebuffer1795/A``), and flop 120 of chain
       185 bypassed (``--skip 185:120``)
     - chains 44 and 45 (tile 2 chains 4 and 5) FAIL, each showing the other's
       pattern; chain 185 FAIL, its own pattern after 247 cycles, inverted

A chain file whose ``ctl_clk`` chain is labelled ``clk`` fails the trace:
100 flops are "clocked on the rising edge of ctl_clk". The simulation itself
still passes, because both clocks run in phase in shift mode.
