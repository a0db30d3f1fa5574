Crosstalk and noise of the released layouts
===========================================

Release 1.3's layouts were timed with crosstalk for the first time, in run
xtalk-1, on the build of release 1.3's commit (the netlists and DEFs of run
release-5). The plan's "Signal integrity" section gives the method. This
record gives the figures, the cross-checks in ngspice, the noise bound and
the first fixes tried. The layouts do not meet the crosstalk aims, and no
fix has been released.

Method in brief
---------------

* Extraction: OpenRCX as sign-off runs it (``make crosstalk``, step
  ``si/extract_pairs.tcl``). The tile's file equals sign-off's byte for
  byte apart from the date line, and so does the ECO'd top's.
* Views: quiet (couplings grounded at their value), window (couplings at 2
  late and 0 early where the switching windows meet, clock nets always,
  with the windows taken a second time from a first pass's arrivals),
  tool (the layout tool's crosstalk terms on data nets, with the window
  view's clock nets). In every view the tool's fitted terms were off, and
  inputs that carry one signal were timed one by one.
* Levels: the tile, the ECO'd top with the tile's timing views, and the
  flat block with the tile's extraction under each of the eight instances
  and a window file for each instance.
* Port budgets: from sign-off's own constraints of release 1.3 (its
  ``effective.sdc`` of each mode and corner), for the tile, the top and the
  flat block.

Reproduction of sign-off
------------------------

The quiet run's worst slack at the registers against sign-off's, in ps
(quiet minus sign-off):

.. list-table::
   :header-rows: 1

   * - Level
     - func SS setup / hold
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - tile
     - +0.002 / +0.022
     - -0.113 / -0.054
     - -0.119 / -0.058
     - +0.037 / +0.022
     - +0.153 / -0.054
     - +0.038 / -0.058
   * - top
     - +0.036 / +0.071
     - +0.024 / -0.063
     - -0.061 / +0.015
     - +0.267 / +0.071
     - -0.054 / -0.063
     - -0.420 / +0.015

Every figure is within the plan's 0.5 ps. At the tile's output ports the
quiet run is 7 to 31 ps below sign-off in setup and in hold alike, because
the two timers take the clock of the output budget's reference register on
opposite sides. Crosstalk figures at the tile's outputs are therefore
differences within the layout tool's timer. The flat block's quiet run
equals the top's worst slacks (16.2 ps setup, 12.4 ps hold at SS), which
are port paths under sign-off's budgets. The project's flat timing, which
picks its own reference registers, gives 12.85 ps and 8.66 ps.

Slack with crosstalk
--------------------

In the window and tool views the port budgets count from their reference
registers' quiet clock (the plan's "Views of the timing"); without that,
the reference register's own clock crosstalk moved each budget, and the
top's worst setup end lost 74 ps of its 159 ps to it. Worst slack in ps,
with failing ends, ``func`` mode (``shift`` differs only in hold, by at
most 1 ps and a few more failing ends):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup quiet
     - Setup window
     - Setup tool
     - Hold quiet
     - Hold window
     - Hold tool
   * - tile SS
     - +22.7
     - -5.9 (9)
     - -66.2 (140)
     - +20.9
     - -14.0 (19)
     - -22.2 (148)
   * - tile TT
     - +120.7
     - +89.5
     - +44.5
     - +13.5
     - -10.3 (21)
     - -13.9 (195)
   * - tile FF
     - +158.1
     - +133.4
     - +103.5
     - +9.2
     - -8.1 (46)
     - -12.2 (436)
   * - top SS
     - +16.2
     - -148.8 (931)
     - -445.7 (9,090)
     - +12.4
     - -77.5 (1,607)
     - -88.4 (1,961)
   * - top TT
     - +116.5
     - +1.8
     - -67.6 (64)
     - +9.1
     - -61.9 (2,344)
     - -66.0 (2,686)
   * - top FF
     - +171.3
     - +38.3
     - +49.9
     - +7.1
     - -53.8 (3,350)
     - -54.5 (3,692)
   * - flat SS
     - +16.2
     - -148.8 (2,136)
     - -379.0 (32,995)
     - +12.4
     - -77.5 (1,746)
     - -88.4 (2,259)
   * - flat TT
     - +116.5
     - +1.8
     - -38.9 (5)
     - +9.1
     - -61.9 (2,480)
     - -66.0 (2,988)
   * - flat FF
     - +171.3
     - +38.3
     - +81.1
     - +7.1
     - -53.8 (3,513)
     - -54.5 (4,173)

The window figures are those of the second pass. The first pass gave the
top -139.2 ps in setup at SS and the tile -5.8 ps; hold did not move.

``build/crosstalk/report.txt`` holds every mode, corner and view, and
``LEVEL/MODE_CORNER/ends.tsv`` every end that crosstalk costs 1 ps or more.
The flat block's quiet run differs from the project's flat timing by +3.4
ps in setup and +3.8 ps in hold at SS (+2.5 and +0.9 ps at FF), because
that check picks its own reference registers for the budgets and times
joined inputs together. The top's output ends lie 20 to 60 ps under
sign-off's in the quiet run, for the reason given above.

Clock trees
-----------

Latest and earliest clock arrival at the registers in ps, quiet and in the
window view, at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Latest quiet
     - Latest window
     - Earliest quiet
     - Earliest window
   * - tile
     - 246.1
     - 258.9
     - 192.4
     - 177.2
   * - top
     - 607.1
     - 649.9
     - 150.0
     - 146.6

The top's tree is 600 ps deep, and with its couplings switched it spreads
by 43 ps. Paths between registers far apart on the tree share little of it,
so their launch clock comes 40 to 50 ps later and their capture clock 30 ps
earlier. The largest skew that the timer reports for a clock (its
``report_clock_skew``, which counts the clock gates' checks too) grows from
377.1 to 413.4 ps at the top and from 199.6 to 209.1 ps in the tile at SS;
the arrivals above cover both ``clk`` and ``ctl_clk``. The clock nets are
routed with the default rule, without extra spacing or shields, and 30% to
36% of their wire capacitance is to neighbours.

With the clock nets' own couplings left at their value
(``XT_WINDOW_OPTIONS=--quiet-clocks``), the top's window view at SS gives
-83.1 ps in setup (178 ends) and -35.2 ps in hold (122 ends), against
-148.8 ps (931) and -77.5 ps (1,607). The clock class therefore holds most
of the top's failing ends, and about 66 ps of its worst setup and 42 ps of
its worst hold.

Worst victims
-------------

By class, the largest stage loss on the worst paths of the window view
(``build/crosstalk/victims.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Net
     - Driver
     - Loss
   * - tile, weak driver
     - ``net1374`` (port lane rebuffer, 6.8 fF, 73% coupled)
     - INVx1
     - 34.0 ps setup, SS
   * - tile, port buffer
     - ``net73`` (port input buffer)
     - BUFx3
     - 15.1 ps hold, SS
   * - top, bus over the tiles
     - ``eco__33605_`` (55.6 um over a tile on M7)
     - INVx1
     - 34.8 ps setup, SS
   * - top, weak driver
     - ``net1004``
     - HB2xp67
     - 75.0 ps setup, SS
   * - top, bank read data
     - ``_12154_`` (``rd_out`` of a bank macro to the strip adders)
     - macro
     - 122.8 ps setup, TT
   * - flat, from a tile
     - ``_10876_`` (tile output to the merge)
     - tile
     - 28.4 ps setup, SS
   * - top, port
     - ``src_tdata[16]``
     - port
     - 5.0 ps hold, FF

498 top nets have wire over a tile. The ports themselves lose little; their
capture paths lose through the nets behind the input buffers and through
the capture register's clock.

Cross-check in ngspice
----------------------

Each victim was built from its driver, receivers, extracted RC and its
three strongest aggressors with their own drivers and RC
(``si/spice_crosstalk.py``, 21 aggressor alignments). Delay change of the
stage from the driver's input to its receivers, late edge, in ps:

.. list-table::
   :header-rows: 1

   * - Victim (tile)
     - Corner
     - ngspice
     - Window view
     - Tool view
   * - ``net1374``, INVx1, 4.9 fF coupled
     - SS
     - +31.9
     - +36.2
     - +64.3
   * -
     - FF
     - +11.4
     - +15.5
     - +29.1
   * - ``net121``, BUFx2, 8.3 fF coupled
     - SS
     - +23.3
     - +30.6
     - +67.7
   * -
     - FF
     - +9.3
     - +13.8
     - +31.6
   * - ``_17438_``, AO21, 0.9 fF coupled
     - SS
     - +5.1
     - +4.9
     - +12.8
   * -
     - FF
     - +2.4
     - +2.8
     - +7.4

On the early edge ``net1374`` at SS gives -22.0 ps in ngspice, -25.7 ps in
the window view and -31.8 ps in the tool view. The window view is within
the plan's tolerance (20% or 2 ps) of ngspice in 3 of 6 cases and above it
in the other 3, by up to 7.3 ps, so it does not understate these victims. The tool view states two to three times
ngspice's change in every case, outside the tolerance. That disagreement
is listed, and it is why the window view is the figure of record. Note that
the ngspice decks carry three aggressors where the timer carries every
coupling, which favours the timer's figure being the larger.

A clock victim at the top was added: ``clknet_leaf_2__13299_``, a leaf net
of ``clk`` driven by a BUFx12f, 10.9 fF of wire of which 6.7 fF is coupled;
its eight strongest aggressors in the deck carry 6.1 fF of that
(``make spice-clock-victim``). The timer's figure is the stage's change in
the window view of run xtalk-1, from the driver's input to its receivers
(``make stage-delay``, ``si/stage_delay.tcl``), late edge, in ps:

.. list-table::
   :header-rows: 1

   * - Victim (top)
     - Corner
     - Quiet stage, ngspice / timer
     - ngspice change
     - Window view change
   * - ``clknet_leaf_2__13299_``, rising
     - SS
     - 48.8 / 49.3
     - +3.6
     - +8.7
   * -
     - FF
     - 22.8 / 24.6
     - +1.5
     - +4.2
   * - ``clknet_leaf_2__13299_``, falling
     - SS
     - 47.1 / 49.2
     - +2.8
     - +7.4

The quiet stage agrees within 2 ps, and the window view states 2.4 to 2.8
times ngspice's change, outside the tolerance. That disagreement is listed.
Part of the timer's figure is the driver's slower input edge, which the
window view also worsens upstream, while the deck drives the buffer with the
quiet run's slew; the clock nets' rule (every coupling switching against
the edge, at twice its value) is the larger part. It bears on the top's
clock class below, whose figures are therefore upper bounds. The SS rows
were simulated before the deck builder's preset pulse was lengthened (see
Noise); the FF row after.

Noise
-----

Run noise-1 bounded every coupled net (``make noise``):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Nets bounded
     - Counting nets over the margin
     - Clock, reset, scan enable, data
     - Listed (logic, port)
   * - tile SS
     - 20,740
     - 177
     - 0, 0, 1, 176
     - 220, 40
   * - tile FF
     - 20,740
     - 172
     - 0, 0, 1, 171
     - 198, 46
   * - top SS
     - 46,083
     - 5,690
     - 25, 0, 33, 5,632
     - 5,400, 56

The worst tile nets were checked in ngspice, every aggressor switching
together against the held victim:

.. list-table::
   :header-rows: 1

   * - Victim (tile)
     - Receiver of the bound
     - Bound SS / FF
     - ngspice SS / FF
     - Margin SS / FF
   * - ``net859`` (scan enable tree, INVx1)
     - ``u_atom.atom[8]`` SE
     - 343 / 411 mV
     - 55 / 79 mV
     - 192 / 221 mV
   * - ``net308`` (port input buffer, BUFx3)
     - ``hold2125`` A
     - 325 / 388 mV
     - 43 / 67 mV
     - 194 / 231 mV

The bound is 5 to 8 times the simulated peak on these nets, and every
simulated peak is under its margin. A third victim, ``_02315_``, driven by
a flop's QN, gave 634 mV at the flop's own output in ngspice in run
xtalk-1. The deck builder then took a glitch's peak over the whole run,
the flop's first, unset state included, and gave a flop driver an 80 ps
preset pulse, which an RVT SDFHx3 at SS does not take. Both are mended
(a 150 ps pulse, the first edge at 350 ps, the peak from then on), and a
singular matrix that ngspice's gmin stepping solves on the way to the
operating point no longer fails a deck.

Run noise-2 checked every counting net of trial si-6's fixed tile over its
margin in ngspice (``make spice-noise``, eight strongest aggressors switching
together, 5 decks at a time):

.. list-table::
   :header-rows: 1

   * - Corner
     - Nets over the bound's margin
     - Simulated
     - Over the margin in ngspice
     - Worst peak against its margin
   * - SS
     - 165
     - 165
     - 0
     - ``net817``, register data held high: 133.6 mV against 244.9 mV
       (bound 394.7 mV)
   * - FF
     - 155
     - 155
     - 0
     - ``_18643_``, register data held low: 145.8 mV against 248.3 mV
       (bound 356.1 mV)

No simulated peak was above its bound. The fixed tile therefore has no
glitch over the margin among the nets that the bound flags; the nets under
the bound's margin rest on the bound, whose charge-sharing term is open in
review X3 where a coupling sits behind wire resistance. The top's 5,690 counting nets over the margin
(run noise-1) are bounds; a check of all of them in ngspice would take
about 11 hours a corner at 5 decks at a time, so ``make spice-noise-top``
simulates the 40 worst by bound against margin and fails as a partial
check while the rest are not simulated.

On the fixes of record (run xtalk-2) the bound flags 150 counting nets of
the fixed tile at SS and 150 at FF, and 5,300 of the fixed top at SS and
4,634 at FF. Every one of the tile's 150 at each corner peaks under its
margin in ngspice (run noise-3; worst ``net817`` at SS, 132.5 mV against
244.9 mV, and ``_18643_`` at FF, 145.2 mV against 248.3 mV). Of the top's 40 worst at SS, 26 peak under their margin in
ngspice, 8 decks did not settle before the run ended (a receiver still
moving, on nets of 300 ps edges), and 6 peak over their margin: the nets
behind the ``ref_data`` and ``src_tdata`` input buffers (for example
``net401``, a BUFx6f driving 16.9 fF of which 13.6 fF is coupled to 31
aggressors: 223.1 mV at a hold buffer's input against 194.4 mV, bound
506.8 mV). Those six are glitches over the margin shown in ngspice, with
every aggressor switching the same way at once, and are listed as misses
of the top's noise aim. At FF all 40 decks ran: 27 peak under their
margin and 13 over it, the same input-buffer nets among them, up to 294.5
mV against 230.9 mV (``net530``). The top therefore has glitches over the
margin, on its input buses; their fix (spacing or a stronger input buffer
on those nets, which are 80% coupled) is open.

The self-check (``make noise-self-check``) bounds the tile at SS, plants a
159 fF coupling from the clock port's net to a fast data net, and passes
only if exactly that net is added to the failing set, in class clock
(0.613 V against 0.194 V), and if a margins file without the corner is
refused. With a margins file of 0.70 V in every class it fails, as it must.

Fixes tried
-----------

The trials ran on the released databases (``make si-eco-LEVEL``,
``si-repair-LEVEL``), wires first. Each was extracted and timed again in all
three views. Window figures are in ps, worst at SS unless named, with
failing ends.

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Change
     - Quiet setup / hold
     - Window setup / hold
   * - si-1
     - tile
     - 842 nets with twice the spacing: the 298 clock nets and 544 data
       victims
     - +22.7 / +16.2, FF hold +5.0
     - better, but the quiet hold fell under release 1.3's 9.2 ps
   * - si-2
     - top
     - the 1,068 clock nets with twice the spacing
     - -34.8 / -58.7, FF hold -87.0
     - -207.3 / -150.0
   * - si-3
     - tile
     - 139 data victims with twice the spacing
     - +22.4 / +17.0, FF hold +7.0
     - -9.5 (6) / -3.0 (6), FF hold -4.6 (12)
   * - si-4
     - tile
     - si-3 and a repair against the window view: 600 hold and 7 setup
       buffers
     - +24.3 / +21.5, FF hold +9.15
     - -2.5 (3) / +0.45 at worst (FF, ``shift``)
   * - si-5
     - tile
     - si-3's spacing and 31 threshold swaps on the late paths of si-4
     - +29.5 / +16.9, FF hold +6.9
     - -4.2 (1) / -4.5 (7)
   * - si-6
     - tile
     - si-5 and a repair against its window view: 599 hold and 8 setup
       buffers
     - +29.5 / +21.5, FF hold +9.16
     - +1.1 / +0.5 at worst, every mode and corner
   * - si-7
     - top
     - 390 data victims of 75% coupling or more with twice the spacing, 833
       threshold swaps
     - +16.2 / -1.2 (2 ends)
     - -106.9 (449) / -77.9 (1,701)
   * - si-8
     - top
     - si-7 and a repair against its window view: 10,954 buffers
     - -62.5 (690) / +9.3
     - -172.1 (1,574) / -54.7 (44)

Respacing clock nets after the tree was balanced moves every insertion
delay, and nothing after it rebalances the tree: si-1 cost the tile 4 ps
of quiet hold at FF and si-2 broke the top's quiet timing. Clock nets
therefore keep their wires. At the top, twice the spacing for every data
victim of 30% coupling or more (8,736 nets with the clock nets) overflowed
the global route by about 90,000 tracks, and for those of 60% or more
(2,704 nets) by about 34,000; both runs were stopped. The 390 nets of 75% or
more overflowed by about 110 tracks and routed clean.

At the top the repair against the window view did not serve at first: its
view of the port budgets counted from the reference registers'
crosstalk-shifted clock, so it saw 3,892 failing hold ends where the
analysis counts 1,701, and the 10,954 buffers it added to mend them broke
the quiet setup timing (si-8).

Fixes of the top
----------------

The trials below ran on the ECO'd top of release 1.3, each into a flow
variant of its own (``SI_VARIANT``). Each was extracted and timed again in
the quiet and window views at SS and FF in ``func`` mode, with one pass of
windows and sign-off's port budgets of release 1.3; figures in ps, failing
ends in brackets, SS unless named. Up to si-13 the top read release 1.3's
tile views, from si-14 on the fixed tile's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Quiet setup / hold, FF hold
     - Window setup / hold, FF hold
   * - si-9
     - the 1,068 clock nets with twice the spacing, then the layout tool's
       tree repair (``make si-clock-ime``)
     - -34.8 / -58.7, -87.2
     - -208.3 (2,146) / -149.9 (2,477), -166.9 (4,538)
   * - si-10
     - the 1,066 clock-tree drivers from RVT to LVT, same footprint
     - +33.8 / +7.4, +0.8
     - -98.9 (352) / -43.9 (373), -41.0 (1,885)
   * - si-11
     - the clock-tree drivers to SLVT
     - +15.7 / -8.0 (1), -4.0 (3)
     - -93.1 (240) / -37.0 (158), -35.8 (1,332)
   * - si-12
     - si-10, 406 data victims of 75% coupling or more with twice the
       spacing, 863 weak drivers of late victims one threshold faster
       (``flow/si/ime_fixes.tcl``)
     - +40.8 / +6.9, +0.6
     - -103.6 (170) / -44.5 (389), -41.2 (1,909)
   * - si-12r
     - si-12 and a repair with the port budgets fixed at one absolute value
       for both corners: 11,504 buffers
     - -176.6 (868) / +20.4, -0.7 (1)
     - -208.0 (1,276) / -29.6 (12), -29.8 (104)
   * - si-13
     - si-12 and a repair whose budgets follow each corner's reference
       clock, set back by its crosstalk: 8,382 buffers; a second round
       1,552 more, a third 305 more
     - +23.3 / +22.6, +1.4; second +15.2 / +22.6, +9.0; third +7.2 /
       +22.6, +9.0
     - -77.0 (258) / -28.9 (18), -30.6 (296); second -77.1 (308) / +5.2,
       -14.5 (79); third -79.1 (375) / +15.1, -10.7 (27)
   * - si-14
     - ``make si-top`` as first written: si-12's list, the fixed tile's
       views, two rounds (8,324 and 1,159 buffers)
     - -5.8 (1) / +22.6, +9.8
     - -109.3 (401) / +6.2, -10.4 (49)
   * - si-15
     - si-14 with a setup margin of 20 and of 40 ps in the hold repair
     - 20: +0.7 / +22.6, +9.8; 40: -20.2 (2) / +22.6, +9.7
     - 20: -110.1 (307) / +8.7, -13.4 (53); 40: -66.8 (134) / +0.6, -12.8
       (113)
   * - si-16
     - si-15 with sign-off's own reference registers for the budgets, in
       place of the layout flow's: margin 20 and 40
     - 20: +10.2 / +22.6, +9.7; 40: +13.7 / +22.6, +9.7
     - 20: -64.6 (132) / +6.1, -14.3 (115); 40: -64.9 (103) / +1.5, -12.2
       (132)
   * - si-17
     - si-16 at 40 with a second round of wires and thresholds between the
       repairs, from the window view of the first repair: 40 nets spaced,
       96 drivers swapped (``make si-top SI_TOP_WIRES2=1``); before the
       second repair, then after it
     - before: +36.4 / +22.6, -0.4 (1); after: +6.1 / +22.6, +9.7
     - before: -38.4 (41) / -23.9 (33), -32.0 (477); after: -83.5 (216) /
       +1.1, -11.7 (120); with 80 ps of setup room in the second hold
       repair, after: -73.9 (223) / +1.4, -11.5 (121), quiet +5.9 / +22.6,
       +9.7
   * - si-18
     - si-16 with the inputs' late side counted 45 ps later in both
       repairs, for the flat block's budgets, and a repair of slew and load
       limits at the end of each round
     - +1.4 / +22.6, +9.7
     - -67.4 (271) / +3.2, -11.4 (155)
   * - si-19
     - the tile's clock-tree drivers to LVT as well (297 cells, in
       ``flow/si/ime_tile_fixes.tcl``, 388 buffers in the tile's repair),
       and si-16's chain with a slew repair after each round on that tile
       (7,917 and 1,438 buffers)
     - +9.5 / +22.5, +9.7; flat +6.30 / +22.44, FF hold +10.18
     - -64.0 (135) / +1.0, -15.4 (178)

What the trials showed:

* Clock nets. Twice the spacing took the clock nets' coupling from 1.2 to
  1.1 pF only, while their resistance rose by 29% and their wire
  capacitance by 12%: at the top most of a clock net's coupling is to the
  crossing wires of the layers above and below, which spacing does not
  touch, and the respaced routes are longer. The tree's arrivals came 35 ps
  later at the median and up to 136 ps later (si-9). The layout tool's tree
  repair changed no cell, because the top's tree has skew on purpose between
  the tiles, the bank macros and the top's registers, and that repair keeps
  such a tree. Faster drivers do serve: LVT on every clock-tree driver took
  the latest quiet arrival from 607 to 475 ps and the window view's spread
  of it from 43 to 33 ps, and halved the failing ends (si-10). SLVT went
  further in the window view but broke quiet hold (si-11). The clock nets
  keep their wires.
* Port budgets in the repair. A budget fixed at one value for both corners
  counts the fast corner's early clock into the slow corner's hold checks,
  and the repair padded input paths by up to 185 ps that the analysis does
  not see failing (si-12r). A budget that keeps counting from its reference
  register, set back by that register's clock crosstalk as the analysis at
  that corner measured it, mends that (si-13); with sign-off's own
  reference registers in place of the layout flow's, the quiet slack no
  longer falls at port ends (si-16).
* Rounds. Each repair reroutes the nets it touches, and their new
  neighbours change the windows: a third round gained hold and lost setup
  (si-13). A setup margin of 40 ps in the hold repair keeps most of the
  padding off near-critical paths (si-15, si-16). A second round of wires
  and thresholds after the first repair took setup to -38.4 ps, but the
  second repair's hold buffers and their rerouted nets took it back to
  -83.5 ps (si-17): in the repair's own view setup stayed at -38.45 ps,
  so the loss comes from the new wires' couplings, which the repair
  cannot see before it routes them.
* The flat block's input budgets. The project's flat timing counts the
  input budgets from the mean clock arrival over every register, the tiles'
  own included, which came 41 ps after the top's reference register at SS
  in si-16 (480 and 439 ps). The hold buffers that the repairs put on
  ``ref_data`` input paths left the flat block's quiet setup at -33.3 ps
  (28 ends) in si-16, where release 1.3 had +12.85 ps; counting the
  inputs' late side 45 ps later in the repair did not help (si-18: -47.4
  ps, 108 ends), because the hold repair pads at the fast corner what the
  slow corner's setup cannot spare: a round-2 HB1xp67 at the port added 78
  ps at SS to an end whose window setup slack in the repair's own view was
  9 ps. The gap itself comes from the clock fix: in release 1.3 the two
  references stood within 2 ps (559.95 ps flat, 561.85 ps for the top's
  reference register at SS); LVT on the top's clock-tree drivers moved the
  top's registers 122 ps earlier but the tiles' registers, behind the
  tiles' own RVT trees, only about 80 ps. The next trial gives the tile's
  clock-tree drivers LVT too, in the tile's ECO, so that the flat mean
  moves with the top's registers. That is trial si-19: the flat block's
  quiet timing passes again (+6.30 ps setup at SS, +10.18 ps hold at FF),
  and the tile alone meets the aim with more room than si-6 (window view
  +6.8 ps setup and +18.1 ps hold at SS, +5.7 ps hold at FF, against
  release 1.3's budgets of the fixed tile).
* What stays. After si-16 the failing setup ends are input paths from
  ``ref_data`` (a BUFx2 or HB1xp67 port buffer driving 17 to 35 fF of
  wire, 80% of it coupled, then the hold buffers that the port's window
  needs) and the bank macros' read data into the strip adders (an AO21x2
  driving 54 fF). Both want a stronger driver, which the frozen placement
  does not allow where the larger cell does not fit in place, or a wire
  with less coupling.

Slack after the fixes
---------------------

Run xtalk-2 timed the fixes of record, ``make si-tile`` and ``make si-top``
(trial si-19), as run xtalk-1 timed release 1.3: every mode at SS, TT and
FF, two passes of windows, the port budgets of each fixed level's own
sign-off (``build/signoff/ime_tile_si``, ``build/signoff/ime_si``), and the
flat block with the fixed tile's extraction under each instance. Worst slack
in ps, failing ends in brackets, ``func`` mode unless named:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup quiet
     - Setup window
     - Hold quiet
     - Hold window
   * - tile SS
     - +36.8
     - +6.8
     - +22.5
     - +17.8 (``shift`` +16.8)
   * - tile TT
     - +125.1
     - +97.1
     - +14.5
     - +11.0 (``shift`` +10.7)
   * - tile FF
     - +161.1
     - +139.9
     - +10.3
     - +5.7 (``shift`` +5.3)
   * - top SS
     - +6.4
     - -67.1 (172)
     - +22.5
     - +0.9
   * - top TT
     - +115.6
     - +64.8
     - +14.6
     - -6.1 (11)
   * - top FF
     - +174.2
     - +105.7
     - +9.7
     - -14.9 (143)
   * - flat SS
     - +6.4
     - -67.1 (347)
     - +22.5
     - +0.9
   * - flat TT
     - +115.6
     - +64.8
     - +14.5
     - -6.1 (11)
   * - flat FF
     - +174.2
     - +105.7
     - +9.7
     - -14.9 (143)

``shift`` differs from ``func`` only in hold, and by the figures in
brackets where it does; at the top and flat ``shift`` hold equals ``func``
hold. The fixed tile meets the aim in every mode and corner. The fixed top
and the flat block still miss it: in setup at SS (the ``ref_data`` input
paths and the bank macros' read data, see Fixes of the top) and in hold at
TT and FF. Against release 1.3 (run xtalk-1) the top's window view gained
81.7 ps of setup at SS and 78.4 and 38.9 ps of hold at SS and FF, and its
failing setup ends fell from 931 to 172.

The fixed levels' sign-off runs (``--record``, runs/signoff.csv):

* ``signoff/ime_tile_si.toml``: SIGNOFF PASS, 28 checks, setup +36.8 ps and
  hold +10.332 ps, at or above release 1.3's +22.7 and +9.2 ps; cells
  resized, added and rerouted within the goals.
* ``signoff/ime_si.toml``: SIGNOFF PASS, 30 checks, setup +6.497 ps and
  hold +9.731 ps; cells added 9,355, resized 1,929, moved 0, removed 0 and
  nets rerouted 22,486, within the goals (12,500, 1,929, 0, 0, 32,800). The
  hold slack is above release 1.3's +7.1 ps; the setup slack is 9.7 ps
  under its +16.2 ps. That is the fix's cost, and its reason is the
  ``ref_data`` input paths: the hold buffers that the window view's input
  windows need at FF take setup room at SS, and the clock tree in LVT
  moves the top's registers against the port budgets' reference.

The quiet runs of run xtalk-2 reproduce these sign-off runs within 0.5 ps
at the registers in every mode and corner (largest difference 0.491 ps);
the output ends differ by 9.3 to 48.6 ps, as in run xtalk-1, for the reason
given under Reproduction of sign-off.

The fixed netlists were proved equal to the RTL (``make
equivalence-si-tile``) and to the patched RTL (``make equivalence-si-top``,
EQUIVALENT, exit 0). The project's flat timing of the fixed levels passes in
both modes at both corners, ``func`` SS +6.30 ps setup and +22.44 ps hold,
FF +10.18 ps hold, against release 1.3's +12.85, +8.66 and +6.20 ps: the
setup slack at SS costs 6.55 ps, on ``ref_data`` input paths, where the
hold buffers that the window view's input windows need take room. The SLVT
share is 8.94% in the tile, 14.12% at the top and 10.23% flat.

The scan test on the fixed netlists (``make signoff`` step ``stuck_at_si``)
meets its aims: the tile 98.16% test coverage after random patterns and
99.25% after the top-off, the flat block 98.26% and 99.17%, against
release 1.3's 98.14%, 99.24%, 98.24% and 99.19%; the replay and its
injections pass at both levels.

Run times
---------

On this machine, 4 threads a session: the tile's six views of one mode and
corner in 12 s, the top's in 45 s and the flat block's in about 2 minutes
with 4.4 GB. The extraction takes 8 s for the tile and 40 s for the top,
one thread. The noise dump and bound take 14 s for the tile and 40 s for
the top. Each ngspice victim takes 1 to 4 minutes. In this release's runs,
on a loaded machine: ``make si-tile`` 70 s at 6 threads; ``make
si-views-tile`` and ``make si-top`` 8 minutes; the fixed tile's whole
sign-off 14 minutes at ``-j 6``; the scan test on the fixed netlists 5
minutes at 8 threads and its replay 3; ``make spice-noise`` about 25
minutes a corner at 5 decks at a time.

Unchecked
---------

* Couplings between the top's wires and the tiles' wires are not extracted:
  each level is extracted against the other's abstract.
* The windows are taken twice, not to convergence, and the Miller factors
  2 and 0 are not bounds for unequal slews.
* The noise bound's charge-sharing term uses the whole net's capacitance,
  which is not a bound for a coupling behind wire resistance.
* Glitches are not propagated through logic, and the bank macros' pins and
  the output ports have no margin class.
* Delay victims: three in the tile and one clock net at the top; no top
  bus, port or hold victim was simulated. Glitch victims: every counting
  net of the fixed tile over the bound's margin, and at the top only the 40
  worst of some 5,300 at SS (``make spice-noise-top``, which therefore
  fails as a partial check).
* The repair rounds at the top were judged in ``func`` at SS and FF with
  one pass of windows; the other modes and TT were timed only in run
  xtalk-2, after the fact.
* The design review's rows X1 to X12 list these and the other findings.
