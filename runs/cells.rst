Cells added by the layout
=========================

Synthesis gives the top about 30,300 cells. Earlier routed tops held 93,000
to 99,000 (top-7 to top-14). This record counts the cells of each stage by
class with ``make cell-classes`` (``scripts/cell_classes.tcl``), finds the
cause of each large class and gives the runs that removed them. The classes
go by the cell and by the name that the adding step gives: taps, tie cells,
port buffers (``input``, ``output``), design repair for slew, load and wire
length (``load_slew``, ``max_length``, ``wire``), setup repair (``rebuffer``,
``split``, ``remap`` and the like), the clock tree (``clkbuf``) and hold
buffers (``hold``). Fill and decap cells are left out of the totals.

Top, before and after
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - top-15, placed
     - top-15, routed
     - top-17, placed
     - top-17, routed
   * - synthesized logic, sized
     - 30,284
     - 29,104
     - 29,633
     - 29,441
   * - bank macros and tiles
     - 16
     - 16
     - 16
     - 16
   * - taps
     - 14,486
     - 14,486
     - 14,486
     - 14,486
   * - tie cells
     - 344
     - 344
     - 344
     - 344
   * - port buffers
     - 1,045
     - 1,042
     - 1,139
     - 1,136
   * - design repair
     - 318
     - 12,999
     - 278
     - 199
   * - setup repair
     - 27,567
     - 25,063
     - 7,868
     - 7,796
   * - clock tree
     - 0
     - 1,070
     - 0
     - 1,110
   * - hold buffers
     - 0
     - 13,441
     - 0
     - 6,070
   * - total
     - 74,060
     - 97,565
     - 53,764
     - 60,598

top-15 is the first routed top of the current constraints with the flow as
it stood; top-17 adds the changes below. Both meet setup in the flow
(+5.1 ps and +10.6 ps) and route with no violation.

Causes and fixes
----------------

Setup and design repair. Over 25,000 buffers came from the timing-driven
global placement and 12,500 more from design repair after global routing,
which gave over 11,000 nets as needing sharper edges
(``tools/layout_log.rst``). Both come from the layout tool's crosstalk and
noise repair, which sharpens edges and cuts long nets that switching
neighbours could disturb, above all the buses that cross the tiles on M7.
Sign-off times the extracted layout by the cell tables, with no crosstalk
term, and no limit of the specification asks for noise margins. The repair
hook (``tools/hooks/repair_aim.tcl``) now turns that repair off at both
levels, so that the flow times what sign-off times. Setup repair fell to
about 7,800 buffers, design repair to about 200 (run aim-3 below). Crosstalk
is not analysed anywhere in the project, which the README lists as a
weakness.

Hold buffers. Three causes, found in the repair logs and the paths:

* Padding. Hold repair by default keeps slack in hand at ends that already
  meet the margin. At global route it reached a worst hold slack of +6.7 ps
  on every end after 1,480 buffers and then went on to 5,932 (run aim-4).
  In the routed repair, 20 ends that missed by 8 ps at most took 1,968
  buffers. The repairs now pad only ends that miss
  (``tools/hooks/hold_repair.tcl`` and ``tools/hooks/route_repair.tcl``),
  and the 6 ps margin stays.
* Skew between gated branches. The tree builder balances the branches
  behind clock gates coarsely: the running minima of the plane and their
  snapshot registers, which load from each other and share scan chains,
  stood up to 128 ps apart before repair, about 50 ps of it from the 5%
  derates on clock paths of 440 to 570 ps. Evening the tree out by skew
  after it is built (``tools/hooks/clock_tree.tcl``) took the clock's skew
  from 83 to 75 ps and the fast-corner hold TNS after the tree from -11.6 ns
  to -9.1 ns.
* Input ports. ``ref_data`` and ``src_tdata`` have a minimum input delay of
  0 against the mean clock arrival, and their capture registers sit behind
  gates that the tree clocks up to 86 ps after the mean.

In top-17 before its routed repair the hold buffers start at the ``ref_data`` ports (1,221), the
running minima (1,961), ``src_tdata`` (306), the result store (193) and
smaller groups; 1,541 chains end at scan inputs and 1,467 at data inputs.
That is still thousands, and the two remaining causes are open: the
capture registers of the input ports would have to be clocked ahead of the
mean, and the gated branches of the plane balanced to a few picoseconds.

The tile's routed layout went from 2,160 hold buffers (top-15's tile) to
1,502 (top-17's tile) with the same hooks, at 20,956 cells.

Runs
----

All runs are the full top from synthesis to detailed routing, 6 threads
for the recorded ones and 4 to 6 for the experiments (flow WNS and hold
buffers from the final report and the repair logs). The experiments cts-1
and aim-3 to aim-6 ran in scratch copies that also estimated clock wires as
M5; top-17 leaves that out, since the tool prices clock trunks by the layers
they are routed on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow WNS (ps)
     - Hold buffers
     - Routed cells
   * - top-15
     - constraints of this release, flow as before
     - +5.1
     - 13,441
     - 97,565
   * - top-16
     - clock nets routed on M5 and above
     - +17.7
     - 14,094
     - 95,321
   * - cts-1
     - top-16 with a skew limit of 30 ps on the tree builder
     - +9.6
     - 7,359 at the tree, no fewer
     - not counted
   * - aim-3
     - top-16 with crosstalk terms and noise cures off
     - +16.0
     - 12,186
     - 66,667
   * - aim-4
     - aim-3 with hold margin 0 (not kept)
     - +1.2
     - 12,252
     - not counted
   * - aim-5
     - aim-3 padding only missed ends, in all three repairs
     - +4.3
     - 6,404
     - 60,860
   * - aim-6
     - aim-5 with the tree evened out by skew
     - +7.5
     - 5,410
     - not counted
   * - top-17
     - aim-6 on the main flow, both levels, with the routed repair reading
       the constraints again and keeping 6 ps of hold and 10 ps of setup
     - +10.6
     - 6,070
     - 60,598

Not checked: crosstalk and noise, which neither the flow nor sign-off now
model. The hold buffer groups come from tracing each chain of hold buffers
to the first cell ahead of it that is not a buffer or inverter.
