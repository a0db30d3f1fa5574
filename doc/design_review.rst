Nadorite-IME design review
==========================

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it. A second review of the plan added
cases S1 to S3. Each row gives the failing case, its severity, the fix now in
the specification or the reason for none, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A vertical step needs one new pixel in each of 16 window columns. With
       column beats alone a superblock takes 20,224 cycles, over the bound
       of 17,500.
     - serious
     - Two row beats per vertical step (north row, then south row), 1,054
       beats a region, 16,864 cycles a superblock.
     - ``test=full`` prints ``superblock_cycles`` (16,864), held to 17,500 by
       the specification's goal.
   * - R2
     - The top's 60 minima of region ``r`` restart 16 beats after the region
       ends, before they can be sent.
     - serious
     - The top's minima are copied into a snapshot at the end of each
       region, like the tiles'.
     - Every run checks all 3,741 results of every superblock.
   * - R3
     - At 4 rows, raster order of 64x8 regions needs 832 bits of partial
       sums per word.
     - serious
     - At 4 rows the left half is walked before the right half, 456 bits a
       word.
     - ``make rows4-sim``: the 4-row RTL against the model's seed-2 case,
       all 3,741 results; ``make rows4-synth``: both levels synthesized at 4
       rows (run rows4-1, ``runs/rows4.rst``).
   * - R4
     - AV1 has no T-shaped partitions of 8x8 squares, so 1,364 partition
       results would be wrong.
     - serious
     - Partitions of 16x16 to 128x128 squares only: 340 results, 3,741
       beats a superblock.
     - The model and the bench count 3,741 results a superblock.
   * - R5
     - A synchronous reset cannot act behind a gate that the reset closes,
       so ``res_tvalid`` stays 1 through a reset with ``res_tready`` low.
     - serious
     - The synchronized reset opens every clock gate of its domain, and the
       minimum reset length covers the synchronizer, the gate latches and
       the pipeline.
     - ``test=reset_core``, ``test=reset_both`` and ``test=hold``, and the
       four-state reset simulation ``make reset-four-state`` on the RTL and
       the synthesized netlists (``runs/reset_four_state.rst``).
   * - R6
     - After a core reset in mid-superblock the cache's next beat is taken
       as a fill column, and the offset never clears.
     - serious
     - ``src_tuser`` and ``ref_first`` mark each superblock's first beat with
       a tag. Receivers drop beats until a first beat, and a misplaced
       marker is reported in ``STATUS``.
     - ``test=reset_core``, ``test=error_src``, ``test=error_ref``.
   * - R7
     - With an unknown 2:1 phase, a one-cycle core event can be missed by
       ``ctl_clk`` and a ``ctl_clk`` strobe seen twice by the core.
     - serious
     - Commands and events cross as toggles detected once. Status bits are
       levels.
     - ``test=reset_core`` and ``test=reset_ctl`` release the resets at both
       ``ctl_clk`` phases and check command and event counts.
   * - R8
     - With ``res_tready`` low for 1,100 cycles, the next region's end
       overwrites unread tile snapshots.
     - serious
     - The last candidate of a region is held back until the previous
       region's results are all sent.
     - ``test=hold``.
   * - R9
     - The top's share of the IR drop was too small for the tile rows' bump
       current.
     - serious
     - 0.3% in the tile and 2.1% in the top at full-load power, bumps as
       points over their pads, M8 and M9 straps over the tile rows sized
       from the tile current.
     - The top's IR run on its first routed grid (top-13, ``runs/ir.rst``):
       5.56% at full load against 2.1%, open in ``signoff/pending``.
   * - R10
     - The cell ceiling is three times the estimate.
     - note
     - No change. The outline holds the size, through the floorplan check.
     - Cell counts at the first synthesis, in ``runs/runs.csv`` (tile-1,
       top-1).
   * - R11
     - A 115 x 57 um tile would be 63 to 80% full after scan, tree and
       repair.
     - moderate
     - The tile is sized for its routed area. Synthesis gave 17,319 cells,
       so the tile is 105.3 x 53.7 um.
     - ``make check-floorplan`` on each placement (tile-3: 63.6% placed,
       67.8% routed).
   * - S1
     - The source runs one superblock ahead. A core reset during region 15
       of superblock N makes the source seek to N+2 and the reference to
       N+1, and both stand at first beats, so N+2's source would be
       searched in N+1's reference.
     - serious
     - Both first beats carry a 4-bit tag. A superblock starts only when the
       tags agree, and the stream with the older tag drops to its next first
       beat.
     - ``test=reset_core`` resets the core in the last region while the next
       source is being taken.
   * - S2
     - A reset of one domain alone clears its side of a command or event
       toggle, so the other side sees a false command or event.
     - serious
     - Each domain's synchronized reset reaches the other as a level. While
       either is in reset, the abort command's receiver loads its copy from
       the live toggle and acts on nothing. Since the second ECO the event
       toggles are cleared only by the AXI4-Lite reset, while their
       receivers are in reset too, so a core reset leaves them as they are
       and the receivers act on every change. Since the third ECO both
       events of a source error flip at one edge, so the end of the
       AXI4-Lite reset takes both or neither.
     - ``test=reset_core`` and ``test=reset_ctl`` check ``DONE_COUNT`` and
       ``STATUS`` after each reset alone; ``test=reset_event`` checks that a
       core reset 0 to 3 cycles after an event keeps it, and
       ``test=reset_end_error`` that an error at the AXI4-Lite reset's last
       edge is recorded whole.
   * - S3
     - A source cut short after region 3 makes the sequencer wait for
       region 4 forever, while the reference stream never reaches its next
       first beat.
     - serious
     - A marker error in either stream aborts the superblock in progress,
       and both receivers seek first beats with equal tags.
     - ``test=error_src`` and ``test=error_ref``.

Power grid
----------

The power-grid section of the plan was reviewed against the requirements
alone, by recomputing each step of its derivation. Items G5, G12 and G13
checked out and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The edge-row bumps carry about 14 mA, not 12.5 mA.
     - minor
     - The plan uses 14 mA; the mesh then needs 21% of each layer and has
       30%.
     - Sign-off's drop check on the routed top.
   * - G2
     - The area a bump serves assumes a 500 x 300 um array, and the plan
       gave no outline.
     - minor
     - The plan states the die (475.2 x 297.0 um) and that edge bumps serve
       less.
     - none needed
   * - G3
     - The budget was written against 0.7 V. Against 0.63 V, 3% at 1.25
       times full load is 18.9 mV, and the check's 2.1% at full load
       scales to 2.92% of 0.63 V.
     - serious
     - The plan takes the limit against 0.63 V and gives the top 2.625% and
       the tile 0.375% at 1.25 times full load; the project's IR maps hold
       each level to that.
     - ``make ir-maps`` (``runs/ir.rst``).
   * - G4
     - The tile's 0.3% share is not derived, and by the spine's figures a
       similar grid would drop about 0.5% in the tile.
     - serious
     - The plan states that the tile's share rests on its measured drop,
       not on a derivation.
     - The tile's own drop check and ``make ir-maps`` (0.323% of 0.375%).
   * - G6
     - The feed points cover an equivalent radius of 7.2 um, not 9.0 um,
       which gives 4.8 mV at 18.6 mA, over the mesh's 4.2 mV share.
     - minor
     - The plan gives the case and rests it on the measured drop.
     - Sign-off's drop check; the tiles read at most 8.4 mV.
   * - G7
     - The 0.5 um of M6 from a tile's load point to the M7 pair is not
       counted (0.6 to 1.4 mV).
     - minor
     - Not changed; measured.
     - Sign-off's drop check.
   * - G8
     - The spine's share rests on the densest average, not on the worst
       cluster, and the measured worst point is a clock leaf cluster.
     - minor
     - Not changed; the margin at 1.25 times full load is small
       (2.53% of 2.625%).
     - ``make ir-maps``.
   * - G9
     - The V7 cut pitch and the tile's M6 pin width are not stated.
     - minor
     - Not changed; the via drops are negligible either way.
     - The deck's DRC in the whole sign-off run.
   * - G10
     - Current density is not checked.
     - minor
     - Not changed: the ASAP7 technology LEF gives no current-density
       limit to check against. Listed as unchecked.
     - none
   * - G11
     - The bank macros' 9 mW is not derived from the specification's
       3.0 mW enabled and 0.15 mW disabled at their duty.
     - minor
     - At their duties (30.4% and 24.3%) the eight macros take 7.44 mW;
       their Liberty view gives 9.30 mW at full load and the check counts
       that, 1.86 mW high (``signoff/ime.power.toml``).
     - Sign-off's power check.

Bank edge straps
----------------

The plan's power-grid section was changed to keep a tenth of each level's
share of the drop in hand, with straps along the bank macros' halos. One
reviewer who had no part in the change got only the requirements and the
changed plan, and recomputed its budget, conversions and strap geometry.
The verdict was to accept with findings. Items B1 and B2 had to be closed
before the change could land. The checks that found nothing wrong (the
shares and aims, their conversions, both column sums of the budget, the
mesh and M7 figures and the strap collisions at the hi macros of banks 0
and 2) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The routing cost was argued from whole-layer capacity, while two M5
       pairs stand in every pin channel and the M6 pair runs along the
       densest logic. No overflow, DRC or slack of a routed run was given.
     - serious
     - The plan gives the global route's over-capacity before and after
       (550 and 654 tracks), the router's result (no violation) and says
       that the overflow of the pin channels alone was not measured.
     - Runs ir-margin-0 and ir-margin-2 (``runs/ir_margin.rst``) and the
       release's routing and DRC checks.
   * - B2
     - The added straps' geometry was not given, and a strap that the grid
       step drops would silently bring back the old worst point.
     - serious
     - The plan gives widths, spacings, steps and extents.
       ``make check-floorplan`` fails unless every bank halo edge has a
       strap of each net within 1.5 um.
     - ``make check-floorplan`` (seen to fail on the release-1.0 layout,
       8 of 48 edges), and the release's DRC and LVS.
   * - B3
     - The tile's drop was given as 0.323% and 0.288%, so the total was
       ambiguous.
     - minor
     - The plan names one tile figure, that of the release run, in its
       Result.
     - The release run (``runs/release.rst``).
   * - B4
     - The grid was said to be sized from the 2.1% share, then from the
       1.70% aim.
     - minor
     - The plan sizes the grid to the 1.70% aim and calls the check's 2.1%
       looser.
     - none needed
   * - B5
     - The mesh paragraph still worked against the old 0.6% share. For the
       new 0.50% (3.5 mV) the estimate at 14 mA (3.6 mV) is over.
     - minor
     - The paragraph uses 0.50% and rests the share on the measured 0.39%.
     - Sign-off's drop check.
   * - B6
     - The stub's 6.4 mV did not follow from the plan's own estimate at 6
       to 7 uA/um2 (4.4 to 5.1 mV).
     - minor
     - The plan says that 6.4 mV is the check's measured figure at full
       load and gives the estimate beside it.
     - Run ir-margin-0.
   * - B7
     - The M5 pairs beside the macros had no measured benefit to weigh
       against their cost.
     - minor
     - The plan gives the measured gain in bank 2's channel (10.6 mV to
       under 9 mV).
     - Runs ir-margin-1a and ir-margin-2.
   * - B8
     - The Result did not name the activity source or the database stage,
       nor mark the macro figures as estimates.
     - minor
     - The Result names the bench run, the routed database and the
       estimates.
     - none needed
   * - B9
     - No figures at the same points before and after, and no margin in
       figures.
     - minor
     - The Result gives both rails before and after and the margin to the
       aim.
     - The release run.
   * - B10
     - The spine keeps 0.02% of its share, and its estimate at 4.8 uA/um2
       is no bound where the section itself finds 7.3 uA/um2.
     - minor
     - The shares are stated to be allocations, and the estimate is given
       at 7.3 uA/um2 too.
     - Sign-off's drop check.
   * - B11
     - The check takes power at 0.7 V, which is the stricter reading only
       if the current there is at least the slow corner's.
     - minor
     - The plan estimates the slow corner's current about 11% above the
       typical one, inside the 1.25 times, and lists it as not analysed.
     - none; listed in the README
   * - B12
     - The spine parts added to 4.9 mV, not 4.8 mV, and V6 was booked
       twice.
     - editorial
     - 4.7 mV without V6, which the budget books with M7.
     - none needed
   * - B13
     - 13.08 mV at 1.25 times is 2.595% of 0.63 V, and 6.1 mV is 0.87%.
     - editorial
     - 0.87% corrected. The 2.594% stays, because the maps script prints
       it from the unrounded drop.
     - none needed
   * - B14
     - The next M6 strap falls inside the macro, not the halo; the old
       mesh's figure was 27.7 mV, not 25 mV; the 2.3 mV had no basis.
     - editorial
     - Corrected, with the basis of the 2.3 mV.
     - none needed

Reference wait counter
----------------------

Release 1.2 adds ``REF_WAIT_COUNT`` and ID version 0x02 as an ECO on the
routed top (the plan's "ECO: reference wait counter" section and the
interface specification's "Reference wait count"). One reviewer who had no
part in the change got only the requirements, the plan and the interface
specification, and worked the counting and read rules cycle by cycle, the
read path's budget and the ECO stage with its targets. The cases found sound
(back-to-back superblocks, the first-beat exclusion, dropped older tags,
seeking, a reference error that carries a first marker, reads across both
resets, a write to 0x14, the ID, the random compare of step 1 on this patch)
are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A gap of ten cycles in ``ref_valid`` during a walk costs the walk 11
       cycles, but the rule counts one cycle, while the register's
       description said "cycles in which the walk waits".
     - serious
     - The rule stands, because the specification defines the count by
       ``ref_ready`` 1 and ``ref_valid`` 0. The register table and the
       section now say that each gap counts once, whatever its length, and
       that a gap of ``n`` cycles costs the walk ``n + 1``.
     - ``test=ref_wait`` (gaps of several lengths)
   * - E2
     - The interface let ``ref_ready`` stay 1 through a gap, in which case
       the rule and a counter of ``ref_ready & ~ref_valid`` would differ.
     - minor
     - The reference stream section now states that ``ref_ready`` is 1
       only in a cycle that follows one with ``ref_valid`` 1, which the
       design has done since release 1.0.
     - the bench's port monitor of ``ref_ready``
   * - E3
     - The cut-offs for an abort command and a source error depend on the
       exact edges at which the walk stops, which the plan did not tie to
       the rule. The abort's cut-off was stated one edge late.
     - minor
     - The abort command ends the walked beats with the beat taken at the
       first ``clk`` edge after the write (corrected from the second); a
       source error at edge ``s`` with the beat taken at ``s``. Both follow
       from the toggle receiver's two registers and the source receiver's
       error register.
     - ``test=ref_wait``: two superblocks end by ``src_tlast`` and two by
       the abort command, each with a reference beat taken at the ending
       edge or at the edge after it and a gap behind it
   * - E4
     - A beat without ``ref_first`` where a first beat is due, after a
       complete superblock, had no owner in the rule.
     - editorial
     - It belongs to no superblock and never counts.
     - none needed
   * - E5
     - The resets table cleared every ``ctl_clk`` register on
       ``ctl_rst_n`` and kept the registers through a core reset, against
       the new rule for ``REF_WAIT_COUNT``.
     - minor
     - The ``rst_n`` row names ``REF_WAIT_COUNT``, the ``ctl_rst_n`` row
       excludes it and the core-reset paragraph says it is cleared.
     - ``test=reset_core``, ``test=reset_ctl`` with the count checked
   * - E6
     - The bound of 546 added cells seemed to leave out the new registers'
       own logic, taken as about 100 cells more.
     - editorial
     - The 238 logic cells already hold the incrementer, its clear, the
       wait and the gate's enable with the read multiplexer; the plan now
       says so. The ECO added 275 cells.
     - sign-off ``frozen`` and ``goals``
   * - E7
     - Taking every filler out and putting them back would count tens of
       thousands of cells as removed and added.
     - minor
     - Only fillers and decaps within 20 um of new cells are taken out,
       and those that no new cell covers go back under their own names. The
       sign-off's figures count no fill cells.
     - sign-off ``frozen`` (``cells_removed`` 62, the cone)
   * - E8
     - The count of changed nets behind the ``nets_rerouted`` bound was
       taken before the clock and scan hook-up and the repair.
     - minor
     - The edit step counts after the hook-up; the factor of two covers the
       repair's nets and neighbours. The bound is 798; the ECO rerouted 476.
     - sign-off ``goals``
   * - E9
     - The new sinks join existing leaf nets of the tree, which the frozen
       clock tree would refuse, and their load moves the other sinks.
     - minor
     - The ``[frozen]`` table names the new cells, with the reason. Sign-off
       times and checks port skew on the ECO'd tree.
     - sign-off ``frozen``, ``clocks``, ``slack``, ``corners``
   * - E10
     - The nearest gate need not be at the tree's usual depth, and
       ``wait_cycle`` samples ``ref_valid`` directly.
     - minor
     - ``wait_cycle`` is a port register like the others and falls under
       sign-off's port skew check. The gate stays on the leaf net of the
       nearest gate, where its registers stand about 50 ps after the mean.
       One level up they stood at the mean, but the gate's 2.4 fF on the
       upper net took flat hold at FF on a ``res_tready`` path from +5.7 to
       +1.9 ps, and a buffer between the two gave the read path back what
       the level had won (``runs/eco.rst``).
     - sign-off ``clocks``, ``slack``
   * - E11
     - The read path's budget took the launch at the mean and hold without
       derates.
     - editorial
     - The plan's table takes the latest launch with derates (200.6 ps left)
       and gives hold with derates (about 297 ps).
     - sign-off ``slack`` (``runs/eco.rst``)
   * - E12
     - Inserting the new flops after the nearest flop can put them inside a
       gate group, against the stitching rule.
     - editorial
     - The run goes where a chain passes from one gate group to the next,
       gate group by gate group; the chain file that the scan flush reads
       is rewritten.
     - ``make scan-flush-top`` on the ECO'd netlist
   * - E13
     - The random compare of step 1 is no proof, and no reference for the
       equivalence was named.
     - minor
     - The ECO'd netlist is proved against the patched RTL in the copy
       (``make equivalence-eco``, in CI), and sign-off's ``equiv`` and
       ``rtl`` read the copy.
     - CI ``eco_equivalence``; sign-off ``equiv``, ``rtl``
   * - E14
     - The interface gave no outcome for a read of ``DONE_COUNT`` that meets
       the carry between its halves.
     - editorial
     - Such a read is not taken: ``ctl_arready`` is 0 in that cycle, as
       since release 1.0. The interface now says so.
     - none needed

Scan test
---------

The plan's "Scan test" section, with its procedure and fault model, was
reviewed by one reviewer who had only the requirements, the plan and the
interface specification, and who worked concrete cases through it. Rows T1
to T9 hold its findings. Run stuck-at-4 (``runs/stuck_at.rst``) is the run
after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Faults that the bank macros' read data blocks, the read data pins and
       the macros' input pins leave the test coverage's denominator,
       although a write capture and a read capture could test them, and the
       macros are written in every shift.
     - high
     - No change of class in this release: the procedure takes the read
       data as unknown, and these classes are named as blocked by the
       macros, macro pins and no path. The fault coverage, which keeps them,
       is given beside the test coverage, and a macro bypass in test mode or
       write-then-read patterns are proposed for a later release. The plan
       says that the macros are written in shift with data the test does
       not model.
     - replay injections of a blocked fault and a read data pin pass;
       fault coverage 93.97% in stuck-at-4; TC' with the 14,017 macro
       faults kept in the denominator: 98.24% flat, 93.56% for the top's
       logic (the macros' 4,272 input pin faults stay out of it)
   * - T2
     - The tile run held the tile's synchronous ``rst_n`` at 1, so its reset
       logic looked tied, while at the top that pin comes from a scan flop.
     - high
     - The tile's ``rst_n`` is a data input of the tile's patterns.
     - stuck-at-4: the tile's untestable faults fell from 5,760 to 5,675
   * - T3
     - With the resets released the whole test, a die whose core reset can
       never assert passes, and its faults were counted as tied.
     - medium
     - Faults that only the released resets hold are now not detected, and
       a search with the resets free sorts them from the redundant ones. A
       reset pattern for each domain is left to a later release.
     - stuck-at-4: 67 faults not detected for it
   * - T4
     - "Holds the stuck value in every pattern" could be read over the
       patterns applied, which would put a rarely set carry among the tied.
     - high as worded
     - The tie rule is constant propagation from the tie cells alone, as
       built; the plan now says so.
     - replay injection of a tied fault passes; every other fault is
       simulated or searched
   * - T5
     - Faults seen only in shift are left not detected without simulation,
       one collapsed class could get two verdicts, and a wrong value in an
       ``SE`` run must reach ``scan_out`` to count.
     - medium
     - The plan gives the order in which a class takes its verdict, and the
       ``SE`` rule counts only a known wrong value that reaches ``scan_out``
       within the chain test, as the simulation did. Scan enable nets and
       clock gate test enables stuck at their capture value stay not
       detected.
     - replay injection of a flop's ``SE`` stuck at 0 fails the chain test;
       8,804 faults not detected in stuck-at-4
   * - T6
     - The compared points named ``SI`` and ``SE``, which a capture does not
       observe, and did not say how a gate's enable is observed.
     - low
     - The plan says the set is larger than a capture observes, which only
       makes the no-path rule stricter, and that a gate's enable shows where
       a flop behind it holds instead of loading.
     - replay injections of no-path faults pass
   * - T7
     - The checks share the simulator under test, and nothing holds the
       fault count to the netlist.
     - medium
     - ``dft/count_faults.py`` counts the faults from the netlist text and
       the Liberty apart from the model, and fails on a model short of one.
       The untestable proofs are not re-proved by a second, independent
       search; that stays open.
     - stuck-at-4: counts equal at both levels; ``make stuck-at-self-check``
   * - T8
     - A replay that masked unknowns on either side, or whose macros gave
       written data, would pass an engine that unmasks read data.
     - medium
     - Only the response file's unknowns are masked, and the replay's bank
       macros now read X. The replay stays at zero delay; the ``shift``
       mode's constraints time the shift and the capture at 100 MHz.
     - stuck-at-4 replay: 1,156,859 bits compared, all equal
   * - T9
     - The input and fill LFSRs' seeds were points of the chains' sequence
       that nobody had placed, and could overlap a chain's bits.
     - low
     - They start on stretches 200 and 201 of 2^24 steps, past every
       chain's; the generator fails where a run would overrun its stretch.
       The chains' own linear dependences are left to the top-off.
     - ``engine generate``; stuck-at-4

Signal integrity review
-----------------------

A fresh reviewer read the requirements, the plan's "Signal integrity"
section and the interface specification, and nothing else, before any fix
was released. Rows X1 to X12 hold its findings. Run xtalk-1 and the ECO
trials si-1 and si-2 (``runs/crosstalk.rst``) are the runs so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Couplings between the top's wires over the tiles and in the channels
       and the tiles' own wires are extracted by neither level, and one
       tile result stands for eight instances under different wiring.
     - high
     - Open. A flat extraction of the top's DEF with the eight tiles'
       DEFs merged, then the window view and the noise bound on it, will
       show the endpoints that move.
     - planned: flat extraction and window view
   * - X2
     - Miller factors of 2 and 0 are not bounds where victim and aggressor
       slews differ: a weak victim with a fast aggressor can see up to
       about 3, and -1 on the early side.
     - high
     - Kept at 2 and 0, and open in part. Three tile victims in ngspice
       show the window view at or above the simulated change at both
       corners. A factor of 3 takes the tile's setup at SS from -5.8 to
       -67.6 ps (128 ends), about the layout tool's own view, which ngspice
       puts at two to three times the real change. A factor of -1 cannot be
       given: the timer reads a negative capacitance as 0. A victim with a
       three times faster aggressor is still to be simulated.
     - xtalk-1 cross-check; ``XT_LATE_FACTOR=3`` run of the tile
   * - X3
     - The noise bound's charge-sharing term divides by the whole net's
       capacitance, which is not a bound where the coupling sits behind
       wire resistance.
     - high
     - Open. The term is to take the capacitance on the coupling's side of
       the wire's resistance, or be dropped.
     - planned: ngspice on a long top net coupled at its far end
   * - X4
     - Glitches into logic are listed and not propagated, and the bank
       macros' pins and the output ports have no margin class.
     - high
     - Open. Propagation through the receiving gate to the next register
       or macro pin, and classes for macro pins and output ports with a
       stated margin.
     - planned
   * - X5
     - No fix rule serves a net that fails only on noise, and the 30%
       share and the doubled spacing are not derived from the margins.
     - high
     - Open. si-1 measured what doubled spacing gives (``net1374``: 4.94 to
       1.39 fF of coupling); a spacing rule derived from the margin table
       is to follow. It is needed: at the fixed top, 6 of the 40 worst nets
       at SS and 13 at FF peak over their margin in ngspice, all behind the
       input buffers of the ``ref_data`` and ``src_tdata`` buses (run
       noise-3).
     - si-1, noise-3
   * - X6
     - The plan states no pass criterion for the window view.
     - medium
     - The aim is setup and hold slack of at least 0 in the window view,
       with sign-off's uncertainty and 5% derates applied on top of the
       switched couplings; ``make crosstalk-report`` fails where it is not
       met.
     - ``make crosstalk-report``
   * - X7
     - The reproduction leaves out the output ends, and the flat block has
       no tolerance.
     - medium
     - Output ends are compared and listed apart (7 to 31 ps at the tile);
       sign-off does time TT, and the rule covers all three corners. The
       flat block is compared with the project's flat timing without a
       tolerance. Closing the output difference is open.
     - ``make crosstalk-report``
   * - X8
     - The windows come from one quiet run, and a port whose minimum and
       maximum delay are equal has a point window.
     - medium
     - The window view now takes its windows a second time from a first
       pass's arrivals, which moved the top's worst setup at SS from
       -139.2 to -148.8 ps and the tile's by 0.1 ps. The ports' windows run
       from their minimum delay (0 ps) to their maximum.
     - ``XT_WINDOW_PASSES`` runs of the tile and the top; the default is
       two passes
   * - X9
     - Three delay victims are few, and a two-sided tolerance lets a timer
       that understates by 20% agree.
     - medium
     - Open in part. A clock victim at the top was added
       (``clknet_leaf_2__13299_``): the window view states 2.4 to 2.8 times
       ngspice's change at SS and FF, outside the tolerance and listed. Top
       bus, port and hold victims and a one-sided rule are still to follow.
     - xtalk-1 cross-check; ``make spice-clock-victim`` and ``make
       stage-delay``
   * - X10
     - Respacing the clock nets moves every insertion delay, and the plan
       names no rerun after the ECO.
     - medium
     - Confirmed by si-2, whose quiet run failed by 58.7 ps in hold at SS,
       and by si-9: twice the spacing cut the clock nets' coupling by 8%
       only and raised their resistance by 29%, and the layout tool's tree
       repair left the tree as it was. Clock nets keep their wires; the
       top's clock-tree drivers take LVT instead (si-10). The window view
       and the quiet run are rerun on every fixed database.
     - si-2, si-9, si-10
   * - X11
     - Faster thresholds may break the SLVT share of 25% and the idle
       budget, and hold buffers may find no room.
     - medium
     - Measured. The fixed tile's 328 swaps (297 clock-tree drivers to
       LVT, which the SLVT share does not count) and the top's 1,929 (1,066
       to LVT) leave the SLVT share at 8.94% in the tile, 14.12% at the top
       and 10.23% flat for the fixes of record, trial si-19 (``make
       slvt-share`` on the fixed netlists), under the 25% limit. The fixed
       levels' sign-off runs judge power and idle power; the tile's passed.
     - ``make slvt-share``
   * - X12
     - The planted coupling of 159 fF is far above any real one, and the
       asynchronous reset held low has no margin.
     - low
     - Open. A plant just above and just below the margin in each class,
       and a sweep of the reset pins held low, are to follow.
     - planned
