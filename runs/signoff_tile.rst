Whole sign-off of the tile
==========================

The routed tile (M5 straps at 2.7 um, routed at 18:00 on the RTL of the
freeze) was judged three times with ``signoff run signoff/ime_tile.toml -j 4``.
The first run, on the tile with M5 straps at 5.4 um, failed on IR drop::

  FAIL  ir           0 of 2 items passed, 1593 s
          fail drop/VDD: 0.38043 % (at most 0.3), 2.66 mV at clkbuf_2_0__f__05506_ (14.904, 31.05)
          fail drop/VSS: 0.37786 % (at most 0.3), 2.65 mV at _20984_ (14.958, 31.32)

With the M5 straps at half the M6 pitch the drop fell to 1.63 mV (0.233%,
``runs/ir.rst``), and the second run passed every check but coverage, which
failed only on a pending row that no longer applied, and the mutants. It
also wrote the tile's figures to ``runs/signoff.csv`` (``--record``). The
third run ends::

  PASS  slack        30 of 30 items passed
  PASS  coverage     3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  record       21 of 21 items passed, 0 s
  figures: ... power_mw=14.689 period_ns=0.7407 setup_slack_ns=0.024527 hold_slack_ns=0.00645 timed_endpoints=22274
  SIGNOFF OPEN ime_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The one open item is the mutant bar over all modules, 24 of 30 caught with
the tile bench against 26 (``runs/mutants.rst``). Because the tile's run is
OPEN, the top's ``levels`` check stays open too.

Clean-checkout builds, runs signoff-1 and release-1
---------------------------------------------------

``make signoff`` on a clean checkout of commit 9e0f8de (run signoff-1) ran
the tile's whole sign-off with ``--record`` after building both levels. The
tile now has M6 straps at 2.7 um as well (the tile's share of the drop at
1.25 times full load, ``runs/ir.rst``), the tile bench as its main bench and
the repair hooks of ``runs/cells.rst``. The tile passed. The run's machine
was shut down before the top's run ended, so its record was lost.

Run release-1 (``runs/release.rst``) repeated it on commit 8429750 with the
same netlists byte for byte, and the tile's run gave the same figures::

  PASS  slack        30 of 30 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=15.104 period_ns=0.7407 setup_slack_ns=0.022183 hold_slack_ns=0.003111
  SIGNOFF PASS ime_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is met by 22.2 ps and hold by 3.1 ps over both modes and all three
corners, the drop is within its limit, and the tile catches 30 of 30
mutants and 20 of 20 in control logic with its own bench. The run took 13
minutes. In run signoff-1 the checkout had no copy of the locked limits
beside it, and ``lock`` read not applicable. In release-1 it passed.
