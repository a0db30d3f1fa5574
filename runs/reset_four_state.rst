Four-state reset simulation
===========================

The bench in ``tests/reset/`` starts seven copies of ``ime`` from an unknown
state, with every register, latch and memory word unknown, and checks that the
control outputs are 0 or 1 after each reset's release. It runs in four states
on the team's simulator (``tools/reset_sim.mk``)::

   make reset-four-state              # RTL, about 2 s
   make reset-four-state-netlist      # synthesized top and tile netlists, about 10 s

The log goes to ``build/reset_sim/rtl.log`` or ``netlist.log``. Each case
prints its steps and a ``case NAME: PASS`` or ``FAIL`` line, and the run ends
with ``RESET PASS`` or ``RESET FAIL``. The target fails on a non-zero exit or
when the ``RESET PASS`` line is missing, so a compile error, a missing file or
a missing simulator fails it too. A watchdog of 2,000 cycles ends a run that
hangs, as a failure.

How it works
------------

``clk`` runs at 740 ps (the bench rounds 740.7 ps to whole picoseconds) and
``ctl_clk`` at half that rate, with each of its rising edges on a ``clk``
rising edge. Both run from time 0. Every input but the clocks and resets holds
its idle value from time 0 and is never unknown: valids, data, ``scan_en`` and
``scan_in`` at 0, and the readies ``res_tready``, ``ctl_bready`` and
``ctl_rready`` also at 0. The readies stay low so that a valid that a reset
failed to clear is not flushed by its own handshake.

A reset asserts and releases a quarter cycle after a ``clk`` edge. ``rst_n``
is low for exactly 8 ``clk`` edges and ``ctl_rst_n`` for exactly 4 ``ctl_clk``
edges, the specification's minimum lengths. The phase of a release is the
``ctl_clk`` phase of the edge before it: phase 0 where ``ctl_clk`` rose at that
edge, phase 1 where it fell.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
   * - ``power_up``
     - Both resets low from time 0, released together at phase 1.
   * - ``core_alone_phase0``, ``_phase1``
     - Both resets low from time 0. ``ctl_rst_n`` is released after its
       minimum length, and ``rst_n`` 16 cycles later at the named phase, so
       the core leaves its reset alone with the AXI4-Lite side running.
   * - ``ctl_alone_phase0``, ``_phase1``
     - Both resets low from time 0. ``rst_n`` is released after its minimum
       length, and ``ctl_rst_n`` 16 cycles later at the named phase.
   * - ``both_phase0``, ``_phase1``
     - A power-up reset of both, 16 cycles of idle, then both resets together
       at their minimum lengths, released at the named phase.

After the last release the inputs stay idle for 256 cycles. The bench then
reads each of the five registers and writes 0 to ``STATUS`` and to
``COMMAND``, which changes nothing, to see the read data and both responses
while their valid is 1.

Outputs checked
~~~~~~~~~~~~~~~

Outputs are sampled three quarters into every ``clk`` cycle, after the inputs
have moved. A domain's outputs are checked from the first sample after its own
release to the end of the case, so in the cases of one reset alone the domain
that is already out of reset is also checked through the other's reset.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - Rule
   * - ``src_tready``, ``ref_ready``, ``res_tvalid``
     - core
     - known after the release, 0 while ``rst_n`` is low
   * - ``res_tlast``
     - core
     - known after the release
   * - ``res_tdata``
     - core
     - known in a cycle in which ``res_tvalid`` is 1
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_bvalid``, ``ctl_arready``,
       ``ctl_rvalid``
     - AXI4-Lite
     - known after the release, 0 while ``ctl_rst_n`` is low
   * - ``ctl_bresp``, ``ctl_rresp``
     - AXI4-Lite
     - known after the release, in every cycle
   * - ``ctl_rdata``
     - AXI4-Lite
     - known in a cycle in which ``ctl_rvalid`` is 1

``res_tdata`` and ``ctl_rdata`` carry data whose value is defined only with
their valid, so they are checked only then. With idle streams no result beat is
sent, so ``res_tdata`` is never checked in practice. ``scan_out`` is left out:
it carries scan data that means something only in shift, and the RTL and the
synthesized netlists tie it to 0 because the chains are stitched in the layout.

A case also fails when no output bit is unknown before the first edge (the
start would then not be unknown), when a read or write gets no response within
16 ``ctl_clk`` cycles, or when fewer than 256 cycles were checked. Before the
first edge 11 of the 13 control output bits were unknown in every case but
``power_up``, where the resets already close the handshakes and 3 bits
(``res_tlast`` and the high bits of both responses) were unknown.

Results
-------

The first runs started the cases of one reset alone with the other domain
unknown and out of reset. They failed, and showed that the power-up order
matters (below). The integration notes now ask for both resets at power-up
(Integration notes, "Resets"), and the cases start with both resets held from
time 0. Runs ``reset-rtl-2`` and ``reset-netlist-2`` (the same netlists) then
pass every case::

  case core_alone_phase0: PASS, 323 cycles checked, 0 failures, 0 of them on data with its valid (3 output bits unknown at the start)
  case ctl_alone_phase1: PASS, 323 cycles checked, 0 failures, 0 of them on data with its valid (3 output bits unknown at the start)
  RESET PASS: 7 of 7 cases

With both resets held from time 0, only 3 of the 13 control output bits are
unknown before the first edge in every case, because the resets already close
the handshakes.

First runs
~~~~~~~~~~

Runs ``reset-rtl-1`` (RTL and bench of commit 3a50e30, 1.4 s wall with two
threads) and ``reset-netlist-1`` (9.3 s) were started with
``make -f Makefile -f tools/reset_sim.mk``, before the Makefile included it. The netlist run used the netlists present in
``build/ime/synth`` (29,038 cells, 10,513 registers) and
``build/ime_tile/synth`` (17,319 cells) at that time, with the kit's
functional cell models and no timing. The kit ships these models for the RVT
cells alone, so the LVT and SLVT cells use renamed copies made at run time.

.. list-table::
   :header-rows: 1

   * - Case
     - Control outputs, RTL
     - Register reads, RTL
     - Control outputs, netlist
     - Register reads, netlist
   * - ``power_up``
     - known
     - known
     - known
     - known
   * - ``both_phase0``, ``both_phase1``
     - known
     - known
     - known
     - known
   * - ``core_alone_phase0``
     - known
     - ``STATUS`` bits 2:0 and ``LAST_TAG`` unknown
     - ``ctl_arready`` unknown from cycle 19
     - no response
   * - ``core_alone_phase1``
     - known
     - ``STATUS`` bits 2:0 unknown
     - ``ctl_arready`` unknown from cycle 19
     - no response
   * - ``ctl_alone_phase0``, ``ctl_alone_phase1``
     - known
     - ``STATUS`` bit 2 unknown
     - known
     - ``STATUS`` bit 2 unknown

Both runs ended ``RESET FAIL: 3 of 7 cases passed``.

::

  [ctl_alone_phase0, cycle 301] FAIL ctl_rdata is 0000000X with ctl_rvalid
  case core_alone_phase0: FAIL, 332 cycles checked, 4 failures, 4 of them on data with its valid (11 output bits unknown at the start)
  [core_alone_phase0, cycle 19] FAIL ctl_arready is x after the AXI4-Lite reset
  case core_alone_phase0: FAIL, 492 cycles checked, 657 failures, 0 of them on data with its valid (11 output bits unknown at the start)

The first two lines are from the RTL run and the last two from the netlist run.

Causes
~~~~~~

In ``core_alone`` the core's reset synchronizer lets itself out of reset two
edges after power-up, because ``rst_n`` is high, so the core runs unreset while
the registers are already out of their reset (released at cycle 9 or 10). The
event receivers then take the unknown toggles of the core as events, and
``STATUS``, ``DONE_COUNT`` and ``LAST_TAG`` load unknown values. The core reset
at cycles 27 to 36 keeps the registers, as the specification says. In the RTL
the ``done_clk`` gate passes unknown edges and ``DONE_COUNT`` counts them as
increments, so it reads a known 6 or 7 where the true count is unknown. In the
netlist the cell models turn ``done_carry`` unknown on an unknown edge, by
cycle 19. Because ``done_carry`` also drives its own gate's enable, it stays
unknown until the next AXI4-Lite reset, and with it ``ctl_arready``, after the
core reset's release too. A real ``done_carry`` would need 65,536 false events
to rise, so this part is the models' pessimism. The false ``STATUS``,
``DONE_COUNT`` and ``LAST_TAG`` contents are not: registers can hold false
events after any power-up in which ``rst_n`` is asserted later than
``ctl_rst_n`` is released.

In ``ctl_alone`` the core is released at cycle 9 or 10 while the registers are
still unknown. Its abort-command receiver gets an unknown toggle and an unknown
sender reset, takes an unknown abort, and its ``aborted`` toggle turns unknown
and stays so. After the AXI4-Lite reset the receiver's copy follows that toggle,
but an unknown toggle XOR its copy is still unknown, so ``STATUS.aborted``
reads unknown at cycle 301. Because the copy follows the live toggle through the
reset, a real circuit reads a known bit here, and only the four-state
simulation leaves it unknown. The core's stream outputs stay known in both
runs.

Seen to fail
------------

The reset of ``output_valid`` in ``ime_result`` (the register behind
``res_tvalid``) was removed in a copy of the RTL in
``build/reset_sim/broken/rtl``, and the run was repeated with
``RESET_SIM_RTL=build/reset_sim/broken/rtl RESET_SIM_OUT=build/reset_sim/broken``.
All seven cases failed, with ``res_tvalid`` unknown from the second edge after
the core's release, where the synchronized reset stops closing it at the port::

  [power_up, cycle 10] FAIL res_tvalid is x after the core reset
  RESET FAIL: 0 of 7 cases passed

A copy with a syntax error in ``ime_csr.sv``, a ``RESET_SIM_RTL`` folder that
does not exist and a simulator command that does not exist each made the
target fail.

Not covered
-----------

* No stream traffic is sent after a reset, so a data register that a reset
  leaves unknown is seen only through a register read. Two of the top's
  surviving mutants (the ``~rst_n`` term of a tile atom's clock-gate enable
  inverted, and that of a south column gate in ``ime_ref_in`` removed) were
  applied to copies of the RTL, and neither changed the result of this
  simulation.
* The RTL run is optimistic: an ``if`` on an unknown condition takes its
  ``else`` branch, and an unknown gated clock clocks a register. A known output
  in the RTL run therefore does not prove a known output in the circuit. The
  netlist run is pessimistic instead.
* The netlist run uses the synthesized netlists, not the placed or routed ones,
  and it has no timing.
* Only the minimum reset lengths and releases of both resets in the same cycle
  are simulated, and ``rst_n`` and ``ctl_rst_n`` are never released in
  different cycles of one case.
