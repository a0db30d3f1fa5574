Tile floorplan and first layout
===============================

The first synthesis of ``ime_tile`` gave 17,319 cells, 5,502 of them
registers, in 2,863.7 um2 (SS libraries, RVT and LVT, every register kept
as written and in its own polarity). That is well under the plan's estimate of 30,000
cells, so the tile was sized from this area and not from the estimate's
120 x 60 um.

Size
----

The routed area is the synthesized area with the scan flops and what the
clock tree and repair add:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells
     - 2,863.7
   * - 5,502 flops swapped to SDFH (0.0729 um2 each)
     - +401.1
   * - clock tree, hold and repair, taken as 10%
     - +326.5
   * - routed estimate
     - 3,591.3

At 68% that needs 5,281 um2 of core. A 2:1 core of 191 rows (51.57 um) and
1,910 sites (103.14 um) gives 5,319 um2. The core is inset by four rows
(1.08 um) on every side, so the die is 105.30 x 53.73 um (1.96:1). The
routed tile came out at 3,604.9 um2, which is 67.8% of the core.

Pins and power
--------------

All 401 pins are on M5 along the south edge, in the order of
``flow/lane_order.txt``: pixel columns 0 to 7, the 53 control pins with
``clk`` in their middle, then pixel columns 8 to 15. Each column group holds
its eight source bits, its eight reference bits and its share of ``sum_col``
(column sum ``j`` spread over pixel columns ``4j`` to ``4j+3``). The scan
ports of chain ``k`` sit in pixel column ``16k / 20``, over the stripe that
the stitching gives that chain. The pins are spread evenly over the M5
tracks that keep 0.1 um clear of the M5 power straps. The grid has M1 and
M2 rails, M5 and M6 straps at a 5.4 um pitch, and the M6 straps are the
supply pins.

Port budgets
------------

Inputs come from registers in the top's spine. The longest route from such
a register to a tile pin is about 100 um (half the band between the bank
macros and a tile row, plus half a tile's width). At the slow corner that
is about 80 ps of buffered wire, 60 ps of clock-to-output, up to 30 ps of
skew between the top's and the tile's leaves and about 20 ps of buffers and
derate, near 190 ps in all. The input budget is 300 ps, which leaves the
tile 418 ps after the 22 ps uncertainty for its longest input path
(``min_select`` through the 21-entry readout select).

Every tile output leaves a register. The tile needs about 150 ps for
clock-to-output, up to 53 um of wire and the output buffer, so the output
budget is 450 ps and the top gets the rest of the period for the spine
wires and the merge's first adders. Both budgets are 2 ns in ``shift``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ps)
     - Routed WNS / hold (ps)
     - DRC
     - Routed utilization
   * - tile-1, first layout
     - -17.7 / -58.6
     - +22.7 / +6.1
     - 0
     - 67.6%
   * - tile-2, scan paths at the shift period
     - -19.6 / -40.4
     - +20.1 / +6.4
     - 0
     - 67.9%
   * - tile-3, setup repair after placement
     - +26.2 / 0
     - +10.5 / +5.8
     - 0
     - 67.8%

Placed figures use ideal clocks and placement parasitics, both corners,
with the flow timing as sign-off will. The cell counts of placed and routed
runs in ``runs.csv`` include the tap cells. Routed figures are the flow's final
report on extracted parasitics. The whole tile, synthesis to GDS, takes
about two minutes of wall time on 6 threads (74 s in the layout stages).
SLVT is 7.4% of the placed cells, and 20 chains of at most 276 flops hold
all 5,502 flops.

The early sign-off run needs the tile's design description and port entries
in its configuration. On a scratch copy of the project with both (input 0 to
0.300 ns and output 0 to 0.450 ns in ``func``, 2 ns in ``shift``, BUFx2
drivers, BUFx4 on ``clk``, 5 fF loads), tile-3's placed DEF passed the
placement, exceptions, constrained and sdc checks.

Not yet run: the whole sign-off, the equivalence check of the stitched
netlist and a scan shift simulation.

Source rows
-----------

The size parameter was set from the first synthesis of the tile. At 8 rows
the tile gave 17,319 cells, and a trial synthesis at 4 rows gave 7,943. The
plan's estimate is 30,000, so 8 rows is the nearer value and the design
keeps ``SOURCE_ROWS`` = 8. The whole design comes to 8 x 17,319 + 28,464 =
167,016 synthesized cells.
