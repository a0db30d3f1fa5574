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
