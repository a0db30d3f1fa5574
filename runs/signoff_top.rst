Whole sign-off of the top
=========================

The routed top-13 (``runs/top_routing.rst``) was judged whole with
``signoff run signoff/ime.toml -j 6 -D final=build/snap_top13``, a saved copy
of the flow's final folder, after the tile's whole run. It took 94 minutes,
most of them in DRC. Its verdict was ``SIGNOFF FAIL``::

  SIGNOFF FAIL ime (not signed off): 19 passed; failed: coverage, rtl, structure, crossings, routing,
  power, clocks, record; open: ir, slack, levels
  figures: ... synth_cells=30727 die_area_um2=1.4113e+05 cell_area_um2=10764 power_mw=182.06
  setup_slack_ns=-0.47547 hold_slack_ns=0.007489 timed_endpoints=51366

Passed: lock, size, design, placement, grid, equiv, macros, bench,
electrical, parasitics, corners, lvs, gatesim, exceptions, constrained,
sdc, mutants (survivors 9, 25 and 94 among them, ``runs/mutants.rst``), drc
(288 of 1,440 windows, drawn) and goals (16,864 cycles a superblock).

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Cause and what followed
   * - coverage, routing, power, clocks
     - fail
     - Each check itself passed; each failed only on a pending row that no
       longer applied. The rows are removed.
   * - structure
     - fail
     - 11 constant outputs (``ctl_bresp[0]``, ``ctl_rresp[0]``,
       ``res_tdata[63:55]``) and 32 unread inputs (``ctl_wdata[31:3]``,
       ``ctl_wstrb[3:1]``) that the specification fixes. Listed under
       ``[[allow]]``; a structure-only run on top-13 then passed (7 of 7).
   * - crossings
     - fail
     - 26 crossings unlisted. ``related_clocks`` for ``clk`` and ``ctl_clk``
       and the two reset entries were added; a crossings-only run passed
       (4 of 4).
   * - rtl
     - fail
     - 3,843 of 10,321 registers, in the plane, result and merge units, do
       not pair with the RTL. With those units under ``[[retimed]]`` the check
       stops instead: "nothing behind [[retimed]] changed in the random
       cycles". The project's equivalence proof of the placed top holds
       (``runs/equivalence.rst``). Listed as a ``tool:`` row.
   * - slack
     - open
     - ``func`` SS -475 ps, 218 ends: ``scan_in`` ports into the tiles' scan
       inputs at the functional budget (``runs/top_routing.rst``, run scan-1).
   * - ir
     - open
     - The feed points lay beside their straps, so no drop was computed. The
       grid step now writes them on the straps (top-14).
   * - levels
     - open
     - The tile's whole run is OPEN on its mutants.
   * - record
     - error
     - The run was made without ``--record``, so ``runs/signoff.csv`` has no
       row for the top yet.

Not run on this layout: a second whole run after the fixes above, because
one takes about an hour and a half.

Run release-1
-------------

The top of commit 8429750, built from a clean checkout, was judged whole
with ``--record`` in run release-1 (``runs/release.rst``), after the tile's
run had passed. It took 85 minutes and passed every check::

  PASS  slack        42 of 42 items passed, 717 s
  PASS  rtl          7 of 7 items passed, 1683 s
  PASS  ir           2 of 2 items passed, 1950 s
  PASS  mutants      2 of 2 items passed, 4255 s
  PASS  drc          3 of 3 items passed, 5093 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-13
     - release-1
   * - slack, ``func`` SS setup
     - -475 ps, 218 ends (``scan_in`` into the tiles)
     - +19.7 ps, inside the merge
   * - slack, hold over every mode and corner
     - +7.5 ps
     - +6.2 ps
   * - ir, full load, VDD
     - no drop computed (feed points off the straps)
     - 1.868% (at most 2.1%)
   * - rtl
     - 3,843 registers unpaired, ``tool:`` row
     - pass, 24 of 36,201 points on random cycles
   * - levels
     - open, tile run OPEN
     - pass, tile run PASS
   * - structure, crossings
     - fail, entries missing
     - pass
   * - cells after synthesis
     - 30,727
     - 30,330
   * - power at full load, TT
     - 182.1 mW
     - 167.6 mW

The scan ports were fixed in the constraints (``runs/scan_paths_in_flow.rst``),
the grid was redesigned (``runs/ir_grid.rst``), the RTL check was answered
in synthesis (``runs/rtl_check.rst``) and the added cells were cut by the
repair hooks (``runs/cells.rst``).
