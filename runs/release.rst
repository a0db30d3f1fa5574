Release runs
============

Each release is judged from a clean checkout with ``build/`` empty, beside
the locked limits, so that the ``lock`` check compares them.

Release 1.3 (run release-5)
---------------------------

``make signoff`` on a clean checkout of commit ec09584, the release commit,
beside the locked limits and with ``build/`` empty, ran from 06:51 to 09:14
(143 minutes), with the flow at 6 threads, the tile's whole sign-off at
``-j 6``, the top's and the ECO's at ``-j 8`` and the scan test's engine at 8
threads. Every step passed::

   PASS build_tile          1 min
   PASS build_top           3 min
   PASS build_eco           1 min
   PASS signoff_tile        SIGNOFF PASS ime_tile: 27 passed, 9 min
   PASS signoff_top         SIGNOFF PASS ime: 29 passed, 38 min
   PASS signoff_eco         SIGNOFF PASS ime_eco: 30 passed, 39 min
   PASS scan_flush_tile     20 of 20 chains (5,502 flops)
   PASS scan_flush_top      200 of 200 chains (54,559 flops), ECO'd top
   PASS reset_four_state    7 of 7 cases, patched RTL and ECO'd netlist
   PASS rows4               3,741 of 3,741 beats
   PASS flat_timing         both modes at both corners, ECO'd top
   PASS slvt_share          8.98%, 13.32%, flat 9.92%
   PASS clock_gating        99.57%
   PASS power_ratios        idle 3.42%, half 52.56%, 27 min
   PASS ir_maps             tile 0.298%, ECO'd top 1.943% of 0.63 V
   PASS ref_wait_unit       patched RTL passes, 4 of 4 mutants fail
   PASS stuck_at_patterns   tile 1,024 and flat 4,096 random patterns
   PASS stuck_at_faultsim   random patterns graded
   PASS stuck_at_topoff     316 and 1,939 top-off patterns, untestable check clean
   PASS stuck_at_coverage   tile 98.14% / 99.24%, flat 98.24% / 99.19% test coverage
   PASS stuck_at_self_check 5 of 5 bad inputs caught
   PASS stuck_at_replay_tile  21 patterns, 37 of 37 injections
   PASS stuck_at_replay_flat  21 patterns, 37 of 37 injections
   PASS handoff             16 of 16 at each level, both pattern files read back
   signoff: 24 passed, 0 failed

The design is release 1.2's. The rebuilt netlists and DEFs equal run
release-4's byte for byte (tile ``ime_tile.v`` sha256 ``76c40ce5b083e130``,
``ime_tile.def`` ``919ccf0fc2984a47``; top ``ime.v`` ``65f11267ae02e67c``,
``ime.def`` ``2124693a4baeea4c``; ECO'd top ``ime.def`` ``21652b9f42743a2c``,
``ime.v`` ``d0f0c2e5cdb2bdd7``), the ``--record`` runs left
``runs/signoff.csv`` as it was, and the scan test's coverage reports and
pattern files equal those of run stuck-at-4 (``runs/stuck_at.rst``).

The release runs followed on this build, one at a time, each into a folder
of its own, beside the last steps of ``make signoff``::

  signoff run signoff/ime_tile.toml -j 6 --release --out build/release/ime_tile
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ime_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/ime.toml -j 8 --release --out build/release/ime
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/ime_eco.toml -j 8 --release --out build/release/ime_eco
  PASS  frozen       7 of 7 items passed, 176 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's took 6 minutes, the top's 39 and the ECO'd top's 50, from
08:22 to 09:57. ``signoff/pending`` has no rows.

Local CI from an empty ``HOME`` passed 25 of 25 steps on the release commit
in 29 minutes, beside the first part of ``make signoff``.

Not run or not judged: the top's DRC deck ran on the sign-off command's
sample of its windows; crosstalk, the slow corner's power and current
density were not analysed; every figure through the bank macros is an
estimate; and the scan test covers stuck-at faults only, with the untestable
proofs checked by simulation and not by a second search.

Release 1.2 (run release-4)
---------------------------

``make signoff`` on a clean checkout of commit 2ed6a8c, the release commit,
beside the locked limits and with ``build/`` empty, ran from 00:04 to
02:52 (168 minutes), with the flow at 6 threads, the tile's whole sign-off at ``-j 6``
and the top's and the ECO's at ``-j 8``. Every step passed::

   PASS build_tile          1 min
   PASS build_top           3 min
   PASS build_eco           1 min
   PASS signoff_tile        SIGNOFF PASS ime_tile: 27 passed, 11 min
   PASS signoff_top         SIGNOFF PASS ime: 29 passed, 48 min
   PASS signoff_eco         SIGNOFF PASS ime_eco: 30 passed, 49 min
   PASS scan_flush_tile     20 of 20 chains (5,502 flops)
   PASS scan_flush_top      200 of 200 chains (54,559 flops), ECO'd top
   PASS reset_four_state    7 of 7 cases, patched RTL and ECO'd netlist
   PASS rows4               3,741 of 3,741 beats
   PASS flat_timing         both modes at both corners, ECO'd top
   PASS slvt_share          8.98%, 13.32%, flat 9.92%
   PASS clock_gating        99.57%
   PASS power_ratios        idle 3.42%, half 52.56%, 32 min
   PASS ir_maps             tile 0.298%, ECO'd top 1.943% of 0.63 V
   PASS handoff             16 of 16 at each level, the top's from the ECO'd top
   signoff: 16 passed, 0 failed

The three whole runs wrote their figures to ``runs/signoff.csv`` with
``--record``; the tile's and the top's rows came out as release-3 wrote
them, and the ECO's are new. The flow's netlists and DEFs equal run
release-3's byte for byte (top ``ime.v`` sha256 ``65f11267ae02e67c``,
``ime.def`` ``2124693a4baeea4c``, tile ``ime_tile.v`` ``76c40ce5b083e130``,
``ime_tile.def`` ``919ccf0fc2984a47``), and the ECO'd top's are ``ime.def``
``21652b9f42743a2c`` and ``ime.v`` ``d0f0c2e5cdb2bdd7``, as in CI on the
same commit. The build of all three took under six minutes; the sign-off
runs took the rest.

The release runs followed on this build, one at a time, each into a folder
of its own, beside the last steps of ``make signoff``::

  signoff run signoff/ime_tile.toml -j 6 --release --out build/release/ime_tile
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ime_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/ime.toml -j 8 --release --out build/release/ime
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff run signoff/ime_eco.toml -j 8 --release --out build/release/ime_eco
  PASS  frozen       7 of 7 items passed, 296 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's took 8 minutes, the top's 46 and the ECO'd top's 50, from 01:57
to 03:41.

With ``--release`` the ``record`` check compared each run's figures with
``runs/signoff.csv`` as the ``make signoff`` run had written it, and every
figure matched.

The ECO's figures against release 1.1 are in ``runs/eco.rst``. Not run or
not judged, as in release 1.1: the top's DRC deck ran on the sign-off
command's sample of its windows, crosstalk, the slow corner's power and
current density were not analysed, stuck-at coverage was not measured (it
was first measured for release 1.3), and every figure through the bank
macros is an estimate.

Release 1.1 (run release-3)
---------------------------

``make signoff`` on a clean checkout of commit f6a4bda, the release commit,
ran from 18:57 to 20:51 (114 minutes), with the flow at 6 threads, the tile's whole
sign-off at ``-j 6`` and the top's at ``-j 8``. Every step passed::

   PASS build_tile          1 min
   PASS build_top           3 min
   PASS signoff_tile        SIGNOFF PASS ime_tile: 27 passed, 11 min
   PASS signoff_top         SIGNOFF PASS ime: 29 passed, 49 min
   PASS scan_flush_tile     20 of 20 chains (5,502 flops)
   PASS scan_flush_top      200 of 200 chains (54,525 flops)
   PASS reset_four_state    7 of 7 cases, RTL and netlists
   PASS rows4               3,741 of 3,741 beats
   PASS flat_timing         both modes at both corners
   PASS slvt_share          8.98%, 13.36%, flat 9.93%
   PASS clock_gating        99.57%
   PASS power_ratios        idle 3.42%, half 52.55%, 29 min
   PASS ir_maps             tile 0.298%, top 1.943% of 0.63 V
   PASS handoff             16 of 16 at each level
   signoff: 14 passed, 0 failed

The whole runs wrote their figures to ``runs/signoff.csv`` with
``--record``, and that file is committed as they wrote it. The flow's
netlists and DEFs equal those of run merge-1 byte for byte (top ``ime.v``
sha256 ``65f11267ae02e67c``, ``ime.def`` ``2124693a4baeea4c``, tile
``ime_tile.v`` ``76c40ce5b083e130``, ``ime_tile.def`` ``919ccf0fc2984a47``),
so the hold-buffer counts, the clock groups and the layout pictures made on
that build hold for this one. The release runs followed on this build, each
into a folder of its own, the top's beside the last steps of ``make
signoff``::

  signoff run signoff/ime_tile.toml -j 6 --release --out build/release/ime_tile
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ime_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/ime.toml -j 8 --release --out build/release/ime
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's took 9 minutes and the top's 48.

Figures of run release-3 against release 1.0's run release-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - release-3
   * - tile setup / hold slack, every mode and corner
     - +22.2 / +3.1 ps
     - +22.7 / +9.2 ps
   * - top setup / hold slack, every mode and corner
     - +19.7 / +6.2 ps
     - +15.4 / +7.7 ps
   * - flat ``func`` SS setup / hold, FF setup / hold
     - +10.6 / +10.6, +185.6 / +3.5 ps
     - +12.9 / +8.7, +168.8 / +5.7 ps
   * - hold buffers, top / tile (``make cell-classes``)
     - 6,510 / 1,507
     - 2,243 / 320
   * - routed cells, top / tile / block (fill aside)
     - 61,465 / 21,015 / 229,585
     - 56,590 / 19,786 / 214,878
   * - cell area, top / tile
     - 7,198.7 / 3,509.1 um2
     - 6,920.1 / 3,417.2 um2
   * - block standard cells at full load, TT
     - 157.17 mW
     - 155.83 mW
   * - idle / half rate, of full load
     - 3.25% / 52.46%
     - 3.42% / 52.55%
   * - top power with tiles and bank macros, full load
     - 167.58 mW
     - 165.75 mW
   * - tile full load
     - 15.10 mW (counted at 15.16)
     - 14.892 mW (counted at 14.892)
   * - drop at 1.25 times full load, tile / top, of 0.63 V
     - 0.288% / 2.594%
     - 0.298% / 1.943% (VSS; VDD 1.803%)
   * - SLVT share, tile / top / flat
     - 9.04% / 7.35% / 8.66%
     - 8.98% / 13.36% / 9.93%
   * - longest scan chain, tile / top
     - 276 / 267
     - 290 / 297
   * - top coverage, mutants
     - 99.63% / 99.66%, 28 of 30 and 17 of 20
     - the same

Not run or not judged in release 1.1, as in release 1.0: the top's DRC deck
ran on the sign-off command's sample of its windows, crosstalk and current
density were not analysed, stuck-at coverage was not measured, and every
figure through the bank macros (their paths, the top's power and the drops)
is an estimate, since they have a typical-only view. The drop was taken
from power at the typical corner only.

Release 1.0 (runs release-1 and release-2)
------------------------------------------

Release 1.0 was judged twice from clean checkouts, each with ``build/``
empty and the checkout beside the locked limits, so that the ``lock`` check
compared them:

* Run release-1: ``make signoff`` on commit 8429750 (03:08 to 05:44), then
  ``signoff run signoff/NAME.toml --release`` at each level on its build.
  Every step passed but the hand-off check, whose SDC rule was out of date.
* Run release-2: ``make signoff`` on commit 617a38c, the release commit,
  which fixes that rule and runs the top's whole sign-off at 8 threads
  instead of 4, then ``--release`` at each level on its build.

Between the two commits only the hand-off check, ``scripts/signoff.sh``,
the Makefile's help target, ``signoff/pending`` and documents changed. Both
builds gave the same netlists and DEFs byte for byte (top ``ime.v`` sha256
``a54f9ed5b50169e4``, ``ime.def`` ``34991878e1e0ec08``, tile ``ime_tile.v``
``084a8781be2a0d08``) and GDS of the same geometry (KLayout's layout
comparison), so the figures below hold for both.

Run release-2
~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 617a38c ran from 05:47 to
07:39, with the flow at 6 threads, the tile's whole sign-off at ``-j 6``
and the top's at ``-j 8``. Every step passed::

   PASS build_tile          1 min
   PASS build_top           3 min
   PASS signoff_tile        SIGNOFF PASS ime_tile: 27 passed, 12 min
   PASS signoff_top         SIGNOFF PASS ime: 29 passed, 48 min
   PASS scan_flush_tile     20 of 20 chains
   PASS scan_flush_top      200 of 200 chains
   PASS reset_four_state    7 of 7 cases, RTL and netlists
   PASS rows4               3,741 of 3,741 beats
   PASS flat_timing         both modes at both corners
   PASS slvt_share          9.04%, 7.35%, flat 8.66%
   PASS clock_gating        99.57%
   PASS power_ratios        idle 3.25%, half 52.46%, 25 min
   PASS ir_maps             tile 0.288%, top 2.594% of 0.63 V
   PASS handoff             16 of 16 at each level
   signoff: 14 passed, 0 failed

Every sign-off figure equalled release-1's, and so did the record that the
two whole runs wrote to ``runs/signoff.csv``, the flat slacks, the shares,
the power figures, the drops and the IR maps byte for byte. Only the
simulation times differed. The release runs on this build followed, one at
a time, each into a folder of its own::

  signoff run signoff/ime_tile.toml -j 6 --release --out build/release/ime_tile
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ime_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/ime.toml -j 8 --release --out build/release/ime
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` the ``record`` check compared each run's figures with
``runs/signoff.csv`` as the ``make signoff`` run had written it, and every
figure matched. The tile's run took 8 minutes and the top's 47, while the
last steps of ``make signoff`` still ran beside it.

The layout pictures made from this build (``make pictures``) equal the
committed ones byte for byte.


Run release-1
~~~~~~~~~~~~~

``make signoff`` ran every step at the flow's 6 threads and each whole
sign-off at ``-j 4``. All but the last step passed::

   PASS build_tile          tile to GDS and its timing views, 1 min
   PASS build_top           top to GDS, 3 min
   PASS signoff_tile        whole sign-off with --record, 13 min
   PASS signoff_top         whole sign-off with --record, 85 min
   PASS scan_flush_tile
   PASS scan_flush_top
   PASS reset_four_state    RTL and synthesized netlists
   PASS rows4
   PASS flat_timing
   PASS slvt_share
   PASS clock_gating
   PASS power_ratios        31 min
   PASS ir_maps
   FAIL handoff             make handoff check-handoff
   signoff: 13 passed, 1 failed

The hand-off check still required ``scan_en`` held by case analysis in
``shift``, which the constraints no longer do (``runs/handoff.rst``). With
the rule brought up to date, both levels' views pass 16 of 16.

The tile's whole run::

  SIGNOFF PASS ime_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=17260 die_area_um2=5657.8 core_area_um2=5318.9 cell_area_um2=3509.1 power_mw=15.104
  period_ns=0.7407 setup_slack_ns=0.022183 hold_slack_ns=0.003111 timed_endpoints=27772 exceptions=2

The top's whole run::

  PASS  ir           2 of 2 items passed, 1950 s
  PASS  mutants      2 of 2 items passed, 4255 s
  PASS  drc          3 of 3 items passed, 5093 s
          note: the deck ran on 288 of the die's 1440 windows; --seed draws others
          note: 280239 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... synth_cells=30330 die_area_um2=1.4113e+05 core_area_um2=1.403e+05 cell_area_um2=7198.7 power_mw=167.58
  period_ns=0.7407 setup_slack_ns=0.019682 hold_slack_ns=0.006246 timed_endpoints=61746 exceptions=7
  SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures of run release-1
   :header-rows: 1

   * - Item
     - ``ime_tile``
     - ``ime``
   * - worst setup slack, every mode and corner
     - +22.2 ps (``func`` SS, inside the difference array)
     - +19.7 ps (``func`` SS, inside the merge)
   * - worst hold slack, every mode and corner
     - +3.1 ps (FF, a scan input)
     - +6.2 ps (FF, ``ref_data[74]`` into its lane register)
   * - static drop at full load, VDD / VSS (limit of the check)
     - 0.195% / 0.207% (0.3%)
     - 1.868% / 1.790% (2.1%)
   * - coverage, lines / branches
     - 100% / 100%
     - 99.63% / 99.66%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 17 of 20 (one more proved equivalent)
   * - power at full load, TT
     - 15.10 mW
     - 167.6 mW, the tiles at 15.16 mW each and the bank macros at their
       Liberty power (estimate)
   * - die area (goal)
     - 5,657.8 um2 (5,700)
     - 141,134 um2 (141,200)
   * - cells after synthesis
     - 17,260
     - 30,330

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan flush
     - tile 20 of 20 chains (5,502 flops), top 200 of 200 chains (54,525
       flops, the tiles' chains included), each chain first known exactly
       after its length
   * - four-state reset
     - 7 of 7 cases on the RTL and 7 of 7 on the synthesized netlists
   * - 4 rows
     - 3,741 of 3,741 result beats equal to the model, last result 34,016
       cycles after the first reference beat
   * - flat timing (setup / hold)
     - ``func`` SS +10.6 / +10.6 ps, ``func`` FF +185.6 / +3.5 ps,
       ``shift`` SS hold +10.6 ps, ``shift`` FF hold +3.5 ps, no
       unconstrained endpoint
   * - SLVT share of logic cells
     - tile 9.04%, top 7.35%, flat 8.66% (limit 25%)
   * - flops behind clock gates, flat
     - 99.57% (top 97.78%, tiles 100%, limit 92%)
   * - power ratios, standard cells at TT
     - idle 3.25%, half rate 52.46% of full load (limits 15% and 60%)
   * - drop at 1.25 times full load, of 0.63 V
     - tile VDD 0.271%, VSS 0.288% (limit 0.375%); top VDD 2.594%, VSS
       2.486% (limit 2.625%); 2.882% together (3%), an estimate
   * - hand-off views
     - failed on the tile's shift SDC (an out-of-date rule), passed 16 of
       16 at both levels with the rule fixed

The power ratios count the block's standard cells: the top's own cells plus
eight times the tile, each level from its own bench's run on its routed
netlist (``runs/power.rst``)::

  power ratios: full: block cells 36.3404 mW of the top + 8 x 15.1036 mW of a tile = 157.1695 mW
  power ratios: half: block cells 19.7917 mW of the top + 8 x 7.8327 mW of a tile = 82.4533 mW
  power ratios: idle: block cells 2.3137 mW of the top + 8 x 0.3502 mW of a tile = 5.1153 mW
  power ratios: idle / full = 5.1153 / 157.1695 mW = 3.25%, within the limit of 15%
  power ratios: half / full = 82.4533 / 157.1695 mW = 52.46%, within the limit of 60%

Release runs on the build of 8429750
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ime_tile.toml -j 6 --release`` and then ``signoff
run signoff/ime.toml -j 8 --release`` ran on release-1's build, each into a
folder of its own. Both passed, and each compared its figures with the
record that the ``make signoff`` run had just written::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ime_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The DRC deck ran on 288 of the top's 1,440 windows, the sign-off
  command's sample. The other windows were not checked in this run.
* 24 of the top's 36,201 RTL compare points rest on 20,000 random cycles
  rather than a proof (``rtl`` note). The routed top's netlist is proved
  equal to the RTL by the project's equivalence step in CI.
* Crosstalk was not analysed. The repair hooks turn its terms off
  (``runs/cells.rst``).
* The bank macros have a typical-only view, so every figure through them
  (their paths, the top's power and drop) is an estimate.
* Current density is not checked. ASAP7's LEF has no limits for it.
* Stuck-at fault coverage of the scan chains was not measured.
