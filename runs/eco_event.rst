Third ECO: source error events
==============================

A source error taken at the edge at which an AXI4-Lite reset ends set
``STATUS.aborted`` without ``STATUS.src_error``. The interface
specification (Alignment, errors and aborts, Registers and Resets) lets an
error at that edge count or not, but only as a whole. The fault is mended
by a third ECO on the second ECO's top (the plan's "ECO: source error
events" section).

Cause and fix
-------------

``ime_src_in`` registers ``src_error`` one ``clk`` edge after the beat is
taken, and ``u_src_error_toggle`` flipped at the next edge. ``ime_seq``
registers ``aborted`` from ``src_error``, so ``u_aborted_toggle`` flipped
one edge later still. The toggles are held in reset by ``record_rst_n``,
which leaves reset one ``clk`` edge after ``csr_rst_n``. An error taken at
the reset's last edge ``c`` had its ``src_error`` flip due at ``c + 1``,
still held, and its ``aborted`` flip at ``c + 2``, taken. A reference error
sets ``ref_error`` and ``aborted`` at one edge and was never split.

The error's pulse now passes a register of its own, ``src_error_event``,
which takes the core-reset gate (``event_rst_n``) with it, so the two flips
of every source error fall on one edge. This was the only pair of events
for the registers that flipped at different edges: ``DONE_COUNT`` and
``LAST_TAG`` load at the same edge, and the abort command is one event.

Test
----

The testbench patch adds ``reset_end_error`` (``tb/README.rst``). It
releases ``ctl_rst_n`` after a rising and after a falling ``ctl_clk`` edge,
takes the erroring fourth source beat at ``c - 2`` to ``c + 2``, and a
reference first beat inside a walk at ``c``, and requires ``src_error``
(or ``ref_error``) and ``aborted`` both or neither, neither before ``c``
and both after it. It runs at the end of ``+test=reset_ctl`` in the
sign-off bench (8 source rows), and ``make error-event-bench`` runs it alone
in the simulator at 8 and at 4 rows. Run eco3-bench, on the bench of
``build/ime_eco3/src``::

   second ECO's RTL (ERROR_EVENT_RTL=build/ime_eco2/src/rtl), 8 and 4 rows alike:
     ERROR: reset_end_error: src_tlast on source beat 4 at c, ctl_rst_n rising after a rising
       ctl_clk edge: STATUS {aborted, ref_error, src_error} reads 100, expected 000 or 101
     ERROR: reset_end_error: src_tlast on source beat 4 at c, ctl_rst_n rising after a falling
       ctl_clk edge: STATUS {aborted, ref_error, src_error} reads 100, expected 000 or 101
     ... at 8 rows: FAILED (exit 1)      ... at 4 rows: FAILED (exit 1)
   mended RTL:
     ... at 8 rows: passed in 673 ms    ... at 4 rows: passed in 524 ms

On the second ECO's RTL every other case read as before the mend: neither
bit at ``c - 2`` and ``c - 1``, both at ``c + 1`` and ``c + 2``, and
``ref_error`` with ``aborted`` for the reference error at ``c``. The check
added 1,382 cycles to ``+test=reset_ctl``.

ECO run eco3-1
--------------

``make eco3`` on 6 threads. Synthesis of the patched RTL gave 30,129 cells
and 10,550 registers (the second ECO's: 30,273 and 10,549). The cone compare
found 1 new register and 2 changed endpoints (``u_src_error_toggle.toggle``
and ``.changed``) with 7 logic cells in their cones. The edit created 8
cells, removed the 4 cells of the old cone, hung ``src_error_event`` on
``clknet_leaf_111_clk`` beside ``record_rst_n``, ungated, and put it into
chain 179 after ``u_ref_wait.count[10]``. It created 8 nets and changed the
pins of 12. The router routed 20 nets and ended with 0 violations. Timing
in the flow's view was +11.96 ps setup and +9.08 ps hold, and the repair
changed nothing. The stage took about two minutes, and its DEF and netlist
(``6b0bbae7311f821d``, ``51a6cd600b57ed80``) came out the same in two
builds, the second after the testbench patch changed.

The single proof of the ECO'd netlist against the patched RTL ended with no
answer (the checker's exit 2 after 71 s, "no relation between the registers was
found"), at 6 and at 4 threads, with the second ECO's synthesis stages as
hints, and with the resets named (no answer when its 482 s share of the
budget ran out). The same proof of the second ECO's top passed in 7 s. The
new synthesis differs from the second ECO's in more than the patched cones
(the 32 read data registers of ``ime_csr``, for example, take their reset
in the logic), and the cause of the failed search was not traced further.
``make equivalence-eco3`` now proves the synthesized netlist equal to the
RTL (8 s) and the ECO'd netlist equal to the synthesized one (13 s), both
EQUIVALENT in mode replace, in which every power-up of the candidate acts
as one of the golden, so the two proofs compose.
``make equivalence-eco2`` passes in the same two steps (7 s and 15 s).

Sign-off
--------

Run signoff-eco3-1: ``signoff run signoff/ime_tile.toml -j 6 --record``,
then ``signoff run signoff/ime_eco3.toml -j 8 --record``, on the build of
run eco3-1. The tile's run took 8 minutes and recorded the same figures as
before; the third ECO's top took 61 minutes, beside CI::

   SIGNOFF PASS ime_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       7 of 7 items passed, 164 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  bench        16 of 16 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 3417 s
   PASS  drc          3 of 3 items passed, 3661 s
   PASS  goals        6 of 6 items passed, 0 s

The ``frozen`` check found no change of ports, pins, pin order, outline,
placement and clock tree beyond the ``except`` names (4 placement changes,
the removed cone, and 1 clock-tree change, the new register). Against the
goals: 8 cells added (at most 16), 4 removed (4), 0 moved (0), 0 resized,
27 nets rerouted (at most 40). The worst setup path is the same port path
as before, ``ref_data[233]`` into ``u_ref_in.skid_data[233]``, at +13.8 ps
(the second ECO: +13.0 ps). The bench's twelve runs took 26.1 s of
simulation. Coverage is 99.64% of lines and 99.67% of branches, and the
mutants are caught as on the second ECO's top, 27 of 30 and 17 of 20
control, with the same survivors (9, 16, 26, 94, 104 and 106). The drop is
1.399% (VSS), the power with tiles and bank macros 165.77 mW at TT, and the
DRC deck ran on the sign-off sample of 288 of 1,440 windows with no
violation. LVS is clean.

Run own-eco3-1 ran the project's own checks of ``make signoff`` on the same
build, one by one: ``make scan-flush-top`` (200 of 200 chains, 54,562
flops, chain 179 now even and not inverting), ``make reset-four-state
reset-four-state-netlist`` on the patched sources (7 of 7 cases, RTL and
netlist), ``make flat-timing slvt-share clock-gating``, ``make stuck-at-flat
stuck-at-replay-flat stuck-at-self-check`` on 6 threads, ``make
power-ratios ir-maps ir-slow POWER_TOP=ime_eco3`` and ``make handoff
check-handoff``. ``make error-event-bench`` is run eco3-bench above. The
power ratios are 3.43% at idle and 52.56% at half rate of 155.85 mW at TT.
The drop at 1.25 times full load is 1.943% (VSS) and 1.803% (VDD) at TT and
1.827% at SS, and 1.942% and 1.826% with the tiles flat in the top's grid,
each as on the second ECO's top. The maps are
``doc/images/ir_ime_eco3_VSS.png`` and ``_VDD``.
The self-check rebuilt the tile's patterns, with the tile's figures of run
stuck-at-4 (99.24% after 316 top-off patterns); the tile's replay was not
run again, because the tile did not change. The 4-row simulation, the
counter's unit test and the crosstalk, noise and ngspice steps were not
run here; CI ran the first two (run ci-eco3).
The hand-off views of both levels passed all 16 checks of ``make
check-handoff`` each, the top's written from the third ECO's database (its
netlist equal to ``build/ime_eco3/final/ime.v``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Second ECO
     - Third ECO
   * - top setup / hold slack, every mode and corner (sign-off ``slack``)
     - 0 / 0 ps
     - +13.0 / +7.2 ps
     - +13.8 / +7.7 ps
   * - flat ``func`` SS setup / hold, FF hold (``make flat-timing``)
     - 0 ps
     - +12.84 / +8.66, +6.21 ps
     - +13.27 / +9.09, +4.34 ps
   * - SLVT share, flat; flops behind clock gates
     - at most 25%; at least 92%
     - 9.95%; 99.57%
     - 9.95%; 99.56%
   * - idle / half-rate power of full load (TT)
     - at most 15% / 60%
     - 3.42% / 52.56% of 155.84 mW
     - 3.43% / 52.56% of 155.85 mW
   * - drop at 1.25 times full load, top (VSS), TT / SS
     - 2.625%
     - 1.943% / 1.827%
     - 1.943% / 1.827%
   * - flat stuck-at test coverage, random / after the top-off
     - at least 95% / 98%
     - 98.23% / 99.19% (1,924 top-off patterns)
     - 98.24% / 99.19% (1,943 top-off patterns, 18.005 ms)
   * - top's own logic, test coverage after the top-off; TC' flat / top
     -
     - 98.28%; 98.24% / 93.58%
     - 98.28%; 98.24% / 93.58%
   * - flat replay and injections
     - every bit, 37 of 37
     - pass
     - pass (1,157,036 bits compared)
   * - scan flush; reset simulation, RTL and netlist
     - every chain; every case
     - 200 of 200; 7 of 7
     - 200 of 200; 7 of 7

What failed or went unchecked
-----------------------------

* The single equivalence proof of the ECO'd netlist against the RTL gives no
  answer, as above. The proof stands in two steps.
* The reference error is tried at ``c`` only, and the only source error in
  the check is ``src_tlast`` on a beat that is not the last. At 4 rows only
  this check runs; the other runs of the bench hold 8-row figures.
* The flat block's fast-corner hold slack falls from +6.21 to +4.34 ps on
  the same path as before, ``res_tready`` into ``u_result.count[2]``. The
  data path is unchanged; the port's budget counts from its reference
  register's clock, which moved with the new register on
  ``clknet_leaf_111_clk``. The cause was not traced further.
* The top's crosstalk after the ECO is not analysed.
