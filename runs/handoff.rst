Hand-off views of both levels
=============================

``make handoff`` builds the hand-off of ``ime_tile`` and ``ime`` in
``build/handoff/LEVEL`` from the routed databases of the flow, and
``make check-handoff`` reads every view back (``scripts/check_views.py``).
The commands are in ``tools/handoff.mk``, the layout scripts in
``flow/handoff_spef.tcl``, ``flow/handoff_sdc.tcl`` and
``flow/handoff_lef.tcl``. Nothing in the hand-off is committed.

What is built
-------------

.. list-table::
   :header-rows: 1

   * - View
     - Made from
   * - ``LEVEL.gds``
     - the flow's ``6_final.gds``, linked
   * - ``LEVEL.v``
     - the flow's ``6_final.v`` (with the scan chains), linked
   * - ``ime_tile.lef``, ``ime_tile_CORNER.lib``
     - the files of ``views-tile`` (``flow/views.tcl``), linked, so the
       hand-off holds the same files that the top is built with
   * - ``ime.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``, with
       supply pins added on the M9 straps in the session
   * - ``ime_CORNER.lib``
     - ``flow/views.tcl``, one corner a session, from a copy of
       ``constraints/ime.sdc`` without its ``set_driving_cell`` lines, with
       the tile's view and the bank macro's Liberty of that corner
   * - ``LEVEL_CORNER.spef``
     - ``extract_parasitics`` on ``6_final.odb``, one corner a session
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after reading ``constraints/LEVEL.sdc`` in the mode on
       the routed database, slow corner, with the slow SPEF

ASAP7's extraction rules hold one model, so the slow, typical and fast SPEF
of a level are the same file byte for byte. Their total capacitance equals
that of the flow's own ``6_final.spef`` (tile 22,865 nets and 17.1735 pF,
top 85,189 nets and 212.0398 pF). Both levels take about 70 s on 3 threads.

The databases were the routed levels of the main build as of this run, copied
into a build folder of their own: the tile's ``6_final.odb`` (SHA-256
``d1de8382a6f4...``) and the top's (``3baaaf5f176b...``), which was built
with the tile views of that tile. The tile views that ``make handoff``
rebuilt from them are equal byte for byte to those the top was built with.

Check results
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Failed
     - Failed items
   * - ``ime_tile``
     - 16
     - 0
     -
   * - ``ime``
     - 13
     - 3
     - Liberty slow, typical and fast

These are the figures of the first run. The top's Liberty then gained its
scan arcs (below), and run release-1 passed 16 of 16 at both levels after
the SDC rule was brought up to date (see "Run release-1").

The check compares the LEF's size, pins, layers and shapes with the DEF,
the pins' order along each edge with ``flow/lane_order.txt`` or
``flow/port_order.txt``, the supply pins with the DEF's pins or straps, and
the pins with the netlist's ports. It reads each Liberty's pins, directions,
clock pins and arcs against the netlist, the order of clock-to-output over
the corners, and the log of each view's session (libraries of one corner
only, and an SDC that sets no driver when the view is written). Each SPEF's
ports and nets are compared with the netlist, and each SDC's clocks, port
delays and ``scan_en`` with the mode. Some lines of the output::

   check_views: LEF: PASS ime 475.2 x 297 um, 1225 signal pins 824 south, 201 west, 200 east, supply ['VDD', 'VSS'] on ['M9'], obstructions on 15 layers
   check_views: Liberty corners: PASS mean clock-to-output, first table entry: slow 659.5 ps, typical 460.8 ps, fast 348.3 ps
   check_views: Liberty slow session: PASS 17 libraries of SS only, build/ime/handoff/ime_view.sdc sets 0 driving cells as a view
   check_views: SPEF slow: PASS 85189 nets of 85518 in the netlist (85157 with two ends or more), 1225 ports
   check_views: Liberty slow: FAIL 1225 pins (916 inputs), clocks ['clk', 'ctl_clk'], 0.63 V, 100.0 C, 32 unread inputs without arcs (...), 11 tied outputs without arcs (...), checks left out by every mode on ctl_rst_n, rst_n; inputs without a check that some mode times: scan_en (setup), scan_in[0] (setup), ... and 196 more

The pins of both levels sit where the order files put them. The top's 824
functional ports are on M5 along the south edge in the order of
``flow/port_order.txt``, ``scan_en`` and 200 scan ports on M4 along the west
edge and 200 along the east edge. The tile's 401 pins are on M5 along the
south edge in the lane order, and its supply pins are its M6 straps. The
top's floorplan gives it no supply pins, because sign-off feeds its grid at
the bumps. Its LEF therefore gets them on its ten VDD and ten VSS M9 straps,
which run from y = 25.9 to 277.5 um (VDD) and 17.9 to 269.5 um (VSS), not to
the die's edges.

The top's Liberty misses setup checks
-------------------------------------

The top's timing views have no setup check on ``scan_en`` and
``scan_in[*]``. In ``func``, ``constraints/ime.sdc`` sets
``set_false_path -setup`` from those ports, and the view is written from
that mode, so the chip could not time its shift mode through the view. The
tile's SDC leaves those false paths out when ``TIMING_VIEW`` is set, and the
same guard in ``constraints/ime.sdc`` cures the top's views. With it applied
in a scratch copy, the check of the top passed 16 of 16 and the views gained
the setup arcs. Sign-off never sets ``TIMING_VIEW``, so its ``func`` mode is
unchanged. The top's views stay a listed miss until the constraints change.

Two kinds of port have no arc and are accepted by the check, because no
mode could time them: 32 AXI4-Lite write-data and strobe inputs that no
register reads, and 11 outputs driven by a tie cell (``res_tdata[63:55]``,
``ctl_bresp[0]``, ``ctl_rresp[0]``). The resets have no hold check, which
every mode leaves out. The top's GDS has no layout for the bank macros,
which the kit lacks; the check allows the empty cell ``fakeram7_256x256`` by
name.

The check on damaged copies
---------------------------

Each damage was made in a copy (the tile's views in ``/tmp``, the top's LEF
in a folder of links with only the LEF replaced), and the check was run on
the copy with the real DEF and order file.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - tile LEF: shapes of ``cand_index[0]`` and ``cand_index[1]`` swapped
     - LEF FAIL: pins unlike the DEF, south edge differs from the order at 217
   * - tile typical Liberty: setup arc of ``cand_first`` removed
     - Liberty typical FAIL: ``cand_first (setup)``
   * - tile fast SPEF: first ``*D_NET`` removed
     - SPEF fast FAIL: ``_00001_`` without parasitics
   * - tile shift SDC: ``set_case_analysis 1`` on ``scan_en`` added
     - SDC shift FAIL: ``scan_en held at 1 in shift``
   * - tile func SDC: the setup false path from ``scan_en`` and ``scan_in``
       removed
     - SDC func FAIL: ``scan_en setup not false in func``
   * - tile shift SDC: ``clk`` at 740.7 ps
     - SDC shift FAIL: ``clocks off the shift period of 10000 ps: clk``
   * - fast view's log with one SS library added
     - Liberty fast session FAIL: corners FF and SS
   * - top LEF: shapes of ``scan_in[3]`` and ``scan_out[3]`` swapped
     - LEF FAIL: pins unlike the DEF, west edge differs from the order at 127

The tile's five damages gave 11 passed, 5 failed and exit 1.

What was not checked
--------------------

* The GDS is checked only for its top cell, its outline against the die and
  cells without layout. DRC and LVS of the GDS are sign-off's.
* The Liberty views' delays are not compared with flat timing, and hold
  across the tile's edge is not judged here. ``write_timing_model`` warned
  that it leaves out exceptions with ``-to`` (the ``scan_out`` false path of
  ``func``), which can only make the view tighter.
* The obstructions of each LEF are checked for presence, not shape.
* The SDC's reference pins (``at_mean_arrival``) are taken as the timer chose
  them at the slow corner, and their numbers are not compared with sign-off's.
* The SPEF values of the three corners are the same, as the kit has one RC
  model. Nets with fewer than two ends (unread ports) may lack a
  ``*D_NET`` and are not required.
* The views are linked with ``ln``, so the hand-off folder must be on the
  same file system as ``build/LEVEL``.

Run release-1
-------------

``make signoff`` in run release-1 (``runs/release.rst``) built the hand-off
of both levels from the clean checkout's routed databases, and the check
failed on the tile's shift SDC::

  check_views: SDC shift: FAIL clk 10000 ps, scan_en free, 0 inputs by a maximum delay; scan_en free in shift
  check_views ime_tile: 15 passed, 1 failed

The check still required ``scan_en`` held at 1 by case analysis in
``shift``, which the constraints had given up: neither mode holds it now,
``shift`` times it at the shift rate and ``func`` declares its setup paths
false. The rule now fails a mode SDC that holds ``scan_en`` at all, a
``shift`` SDC whose clocks are not at the 10,000 ps of the specification's
scan shift or that declares ``scan_en``'s setup false, and a ``func`` SDC
that does not. Run again on the same views, both levels pass::

  check_views: SDC func: PASS clk 740.7 ps, ctl_clk 1481.4 ps, scan_en setup false, 203 inputs by a maximum delay
  check_views: SDC shift: PASS clk 10000 ps, ctl_clk 10000 ps, scan_en timed, 2 inputs by a maximum delay
  check_views ime_tile: 16 passed, 0 failed
  check_views ime: 16 passed, 0 failed

The top's Liberty views now pass too, because the constraints leave the
scan false paths out when a timing view is written. The three SDC rows of
the damage table above were made on copies of the tile's views of this
run, and each exited 1.

