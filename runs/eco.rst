ECO of release 1.2: reference wait counter
==========================================

Release 1.2 adds ``REF_WAIT_COUNT`` at 0x14 and ID version 0x02 to the
routed top of release 1.1 as a functional ECO (the plan's "ECO: reference
wait counter" section, the interface specification's "Reference wait
count"). The tile and 1.1's sources do not change: ``make`` still builds
1.1's databases, and in run release-4 the rebuilt top's netlist and DEF
equal run release-3's (``ime.v`` sha256 ``65f11267ae02e67c``, ``ime.def``
``2124693a4baeea4c``). The ECO'd top's DEF is ``21652b9f42743a2c`` and its
netlist ``d0f0c2e5cdb2bdd7`` in every build of this record (CI on the
release commit, run release-4).

Steps
-----

``make eco`` runs these steps; each finds its objects by name or query.

1. ``make eco-src`` copies ``rtl/``, ``tb/``, ``tests/reset`` and
   ``design.json`` into ``build/ime_eco/src`` and applies
   ``eco/ref_wait_rtl.patch`` (the new unit ``ime_ref_wait``, the
   sequencer's ``walking`` as an output, the reset register, the register
   at 0x14, ID 0x02, the design description) and
   ``eco/ref_wait_test.patch`` (the bench's model of the count, the
   ``ref_wait`` run, the reset simulation's read of 0x14).
2. Synthesis of the patched RTL into ``build/ime_eco/synth``, with the
   tile's slow view, as for the top.
3. ``scripts/eco_cones.py`` compares 1.1's synthesized netlist with the
   patched one by random simulation and names the changed endpoints:
   ``ctl_rdata[31:0]``, ``read_error`` and ``write_error``, and the 34 new
   registers. Their cones hold 238 logic cells, so the patch's own cells are
   273 with the 34 flops and the clock gate.
4. ``flow/eco/edit.tcl`` on ``6_final.odb`` of the routed top: the 273
   cells go in, the 62 cells of the old read, read-error and write-error
   cones that then drive nothing come out (``eco_edit.txt`` lists them),
   the gate hangs on ``clknet_leaf_82_clk`` beside ``u_seq.u_tag_gate``, the
   two ungated flops on ``clknet_leaf_111_clk``, and the 34 flops join chain
   179 at a gate group boundary after
   ``u_plane.g_stage[2].candidate[4]``. The new cells are placed near their
   pins and legalized with every start cell locked; 6,494 fillers within
   20 um were taken out, 202 of them lay under new cells, and the gaps got
   207 fillers. The edit created 273 nets and changed the pins of 126, so
   the bound on ``nets_rerouted`` is 798.
5. ``flow/eco/route.tcl``: incremental global route and detailed route of
   the 399 nets without wires, with the start cells and their nets
   dont_touch. The detailed router ended with 0 violations. Timing before
   repair, with the new cells at their synthesized sizes: setup -79.0 ps
   (``u_ref_wait.count[31]``), hold -34.1 ps (``u_ref_wait.wait_cycle``).
   The repair on extracted wires (``tools/hooks/eco_repair.tcl``, 10 ps of
   margin) inserted one slew buffer and one hold buffer, resized 55 of the
   new cells (46 of them to another Vt) and swapped pins on four; the
   second round resized 8 more. The flow's final view: setup +10.87 ps,
   hold +8.50 ps.
6. ``flow/eco/fill.tcl`` fills the gaps around the repair's cells, and the
   flow's final report and GDS merge write ``build/ime_eco/final``.
7. ``make equivalence-eco`` proves the ECO'd routed netlist equal to the
   patched RTL (EQUIVALENT, 11 s in CI).

Before and after
----------------

The figures before are release 1.1's in run release-3, those after are
the ECO'd top's in run release-4; both are ``make signoff`` on a clean
checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Before (1.1)
     - After (1.2)
   * - cells added (sign-off ``frozen``)
     - at most 546
     -
     - 275: the patch's 273, one slew buffer, one hold buffer
   * - cells removed
     - 62, the replaced cone only
     -
     - 62, each named under ``except``
   * - cells resized among the start cells
     - (none expected)
     -
     - 0
   * - cells moved
     - 0
     -
     - 0
   * - nets rerouted
     - at most 798
     -
     - 476
   * - routed cells of the top, fill aside (``make cell-classes``)
     -
     - 56,590
     - 56,803
   * - hold buffers of the top
     -
     - 2,243
     - 2,244
   * - cell area of the top (sign-off)
     -
     - 6,920.1 um2
     - 6,946.9 um2
   * - cells after synthesis, top
     -
     - 30,097
     - 30,212
   * - scan chains touched
     - at most 300 flops a chain, scan ports unchanged
     -
     - chain 179 only, 213 to 247 flops; 200 of 200 chains flush
   * - top setup / hold slack, every mode and corner (sign-off ``slack``)
     - 0 / 0 ps
     - +15.4 / +7.7 ps
     - +16.2 / +7.1 ps
   * - tile setup / hold slack (unchanged tile)
     - 0 / 0 ps
     - +22.7 / +9.2 ps
     - +22.7 / +9.2 ps
   * - flat ``func`` SS setup / hold (``make flat-timing``)
     - 0 / 0 ps
     - +12.9 / +8.7 ps
     - +12.85 / +8.66 ps
   * - flat ``func`` FF setup / hold
     - 0 / 0 ps
     - +168.8 / +5.7 ps
     - +168.78 / +6.20 ps
   * - flat ``shift`` hold, SS / FF
     - 0 ps
     - +8.7 / +5.7 ps
     - +8.66 / +6.20 ps
   * - top power with tiles and bank macros, full load, TT (sign-off)
     -
     - 165.75 mW
     - 165.76 mW
   * - top cells at full load / half rate / idle, TT (``make power-ratios``)
     -
     - 36.70 / 20.22 / 2.82 mW
     - 36.70 / 20.23 / 2.83 mW
   * - block cells at full load, TT; idle and half rate of it
     - idle at most 15%, half at most 60%
     - 155.83 mW; 3.42%, 52.55%
     - 155.84 mW; 3.42%, 52.56%
   * - SLVT share, top / flat
     - at most 25%
     - 13.36% / 9.93%
     - 13.32% / 9.92%
   * - flops behind clock gates, flat
     - at least 92%
     - 99.57%
     - 99.57%
   * - sign-off drop at full load, worse rail (``ir``)
     - at most 2.1%
     - 1.399% (VSS 9.79 mV; VDD 1.298%)
     - 1.399% (VSS 9.79 mV; VDD 1.298%)
   * - drop at 1.25 times full load, top, worse rail (``make ir-maps``)
     - at most 2.625% of 0.63 V
     - 1.943% (VSS; VDD 1.803%)
     - 1.943% (VSS; VDD 1.803%)
   * - DRC (sign-off ``drc``, 288 of 1,440 windows) and LVS
     - clean
     - clean
     - clean; 0 wires missing from the GDS

The sign-off ``frozen`` check kept ports, pins, pin order, outline,
placement and clock tree with 0 changes beyond the ``except`` names (62
placement changes, the removed cone, and 35 clock-tree changes, the 34 new
flops and the new gate). ``cells_resized`` counts start cells only; the
repair's 63 resizes fell on new cells. The ECO'd top's drop map at 1.25
times full load is ``doc/images/ir_ime_eco_VSS.png`` (and ``_VDD``), from
``make ir-maps POWER_TOP=ime_eco`` in run release-4; its worst points are
release 1.1's.

Sign-off lines of run release-4 (``make signoff``)::

   SIGNOFF PASS ime_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ime_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  slack        42 of 42 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  drc          3 of 3 items passed, 2932 s
   PASS  lvs          7 of 7 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 2548 s

Read path
---------

The read path from ``u_ref_wait.count`` on ``clk`` to ``u_csr.ctl_rdata``
on ``ctl_clk`` has about half a period (the plan's "Read path" table).
In the whole sign-off of run release-4 it is the worst path of the
``ctl_clk`` group in every corner of ``func``: +16.5 ps at SS
(``u_ref_wait.count[29]`` to ``u_csr.ctl_rdata[29]``, then count bits 16,
5, 13 and 27 at +16.8 to +19.6 ps), +218.9 ps at TT and +332.8 ps at FF.
At SS the launch clock reaches the counter 606.9 ps after the edge, through
``clknet_leaf_82_clk`` and the ECO's gate (ICGx5, 70.5 ps), against the
plan's 585.8 ps for the latest register, and the capture clock reaches
``ctl_rdata`` at 151.1 ps, against the plan's 181.0 ps; the data take
207.8 ps from the clock pin (clock to output 115.2 ps, an inverter and one
AO32, 92.6 ps). The worst hold of the whole run at any corner is +7.1 ps on
another path (below), so the read path's hold has at least that; the
sign-off's hold reports list no read path among their worst, and its
figure was not read.

Experiments that were not kept
------------------------------

Each was judged on the ECO's flow view and on flat timing with the tile, on
builds of the same base; none is in the released stage.

* The clock gate one tree level up, on the net that feeds
  ``clknet_leaf_82_clk``'s buffer: its registers then stood at the mean
  arrival, but the gate's pin capacitance on the upper net moved the
  leaves below it, and flat hold at FF on the ``res_tready`` path to
  ``u_result.count[2]`` fell to +1.94 ps. A buffer of its own between the
  upper net and the gate (BUFx2, then BUFx4f) gave flat FF hold +5.1 and
  +4.0 ps and a read path of +10.4 and +13.7 ps in the flow's view, no
  better than the leaf net.
* A repair margin of 40 ps in place of 10: flat FF hold -1.37 ps. The
  cause was not traced; the margin went back to 10 ps.
* A smallest flop size of 2 for the counter: the repair sized the flops
  down again.

What failed or went unchecked
-----------------------------

* The sign-off ``ir`` and ``power`` checks, the power ratios and the IR
  maps take the ECO'd top's activity from its own bench at the typical
  corner, as at release 1.1; the slow corner's power and crosstalk are not
  analysed, and the DRC deck ran on the sign-off command's sample of 288 of
  the 1,440 windows, as at release 1.1.
* The worst hold at FF fell from +7.7 ps (1.1, ``u_merge.merge_out[490]``
  to ``u_plane.g_minimum[14]``) to +7.1 ps on ``res_tready`` to
  ``u_result.count[2]``, whose capture register hangs on the leaf net that
  now also feeds the ECO's gate. It is met, and it is the path that moved
  most in the experiments below.
* The bench never drives ``REF_WAIT_COUNT`` past 2^15 (18,127 in the
  ``ref_wait`` run), so bits 15 to 31 are seen only at 0, and neither a
  wrap before 2^32 past 2^15 nor the wrap itself is seen. The equivalence
  proof of the ECO'd netlist against the patched RTL covers those bits in
  the netlist, not the RTL's intent.
* A read whose address is taken at the first or second edge of a core
  reset passes with the old count or 0, since the specification fixes
  neither; the cases that the bench's model leaves open are met only in
  ``+test=reset_both`` and are not compared there.
* ``scripts/eco_cones.py`` finds the changed endpoints by random simulation,
  which is no proof; the equivalence proof of the result is.
* The ECO's repair saw 1,312 tracks of global-route overflow kept from 1.1's
  routed database (the router's warning GRT-1276); the detailed router
  ended with no violation, and sign-off ``routing`` and ``drc`` passed.
* The plan's read-path table was derived from the tree before the ECO; the
  measured launch is 21 ps later and the capture 30 ps earlier than it
  assumed, and the path still meets setup by 16.5 ps.
