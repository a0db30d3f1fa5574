Top floorplan and placement
===========================

The first synthesis of the top gave 27,281 cells, 9,716 of them registers,
with the eight tiles and eight ``fakeram7_256x256`` macros as instances
(top-1). The RTL of top-7 gives 28,464 cells and 9,788 registers. The tiles
are timed by their slow view, written from the routed tile.

Size
----

The tiles are 105.30 x 53.73 um. Four of them with 10.8 um channels and
10.8 um margins at the west and east edges make the die 475.2 um wide, and
1.6:1 makes it 297.0 um high (1,100 rows). The south tile row stands 10.8 um
above the south edge, which leaves room for the port buffers, and the north
row 5.4 um below the north edge. The spine between the rows is 173.3 um
high. Each bank pair (33.25 um macros, ``lo`` mirrored and ``hi`` upright,
pins facing a 19.98 um channel) is centred under one tile column in the
middle of the spine, which leaves bands of 44.7 um above and below the
macros. The core holds 140,302 um2, and cells, tiles and macros fill 53.9%
of it when placed.

Ports
-----

``flow/port_order.txt`` gives the south edge from west to east: reference
lane 0 under tile column 0, then lane 1, the 312 ports of the source,
reference handshake, clocks and resets, results and AXI4-Lite, then lane 2,
all spread evenly under columns 1 and 2, and lane 3 under column 3. The scan
ports of the tiles in columns 0 and 1 and chains 160 to 179 are on the west
edge, the rest on the east edge, with ``scan_en`` in the middle of the west
edge. The floorplan stops if the tile view's pins are not in the lane order.

Power
-----

M1 and M2 rails and M5 and M6 straps at 10.8 um serve the spine. M7 straps
(0.544 um, 10.8 um pitch) run over everything and meet the tiles' M6 pins.
M8 and M9 straps (1.6 um) run in VDD and VSS pairs 4 um either side of each
row and column of the 50 um bump array, which is centred on the die with
VDD and VSS alternating like a chessboard (10 x 6 bumps). The bank macros get
M5 and M6 straps of their own over their M4 pins. The grid step writes the
bumps' feed points, three along the strap of each bump's net under its
16 um pad, to ``power_sources.toml`` beside the flow's results.

Paths before repair
-------------------

Without setup repair at placement (top-3) the worst functional paths were
logic of the RTL. Times are at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic cells
     - Slack (ps)
   * - ``u_plane.g_rows8.strip_pair[4][0]``
     - ``u_plane.g_bank[3].u_hi.u_macro/wd_in[49]``
     - 11, 405 ps, then 8 buffers to the four ``hi`` macros
     - -188.1
   * - ``u_result.second_item[7]``
     - ``u_result.third_piece[29]``
     - 8, with 12 buffers on select nets of fan-out 9 and 10
     - -142.5
   * - ``u_result.tile_min_select[0]``
     - ``u_tile_3/min_select[0]``
     - 1 register for all eight tiles, 11 buffers over the spine
     - -113.2
   * - ``u_tile_3/sum_col[39]``
     - ``u_merge.slice_sum[57]``
     - 15 adder cells after 4 buffers, the tile's output at 166 ps
     - -91.2
   * - ``u_plane.g_bank[0].u_lo.u_macro/rd_out[225]``
     - ``u_plane.g_rows8.strip_pair[7][12]``
     - 14, after a 229 ps read
     - -85.5

Setup repair after global placement (top-4 and top-5) restructures these
cones and closes them to within 10 ps:

::

  u_plane.g_rows8.column[1][16]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  669.83  679.82   -9.99 (VIOLATED)
  u_plane.g_rows8.tree_sum[36]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  693.96  694.96   -1.00 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - SLVT share
   * - top-3, no setup repair
     - -188.1
     - -12,763
     -
     -
   * - top-5, setup repair after placement
     - -10.0
     - -11.0
     - +3.1
     - 23.0%
   * - top-6, macros on their pin tracks, macros derated 10%
     - -0.6
     - -0.6
     - +2.7
     - 21.9%
   * - top-7, newer top RTL
     - +0.4
     - 0
     - +2.3
     - 23.3%

The placed WNS meets the limit of -37 ps, but with little margin: in top-5
about 20 endpoints had under 15 ps, and the repair takes SLVT to 22 to 23%
of the cells against the limit of 25%. The five cones above stay the ones to shorten in
the RTL: a write-data register for each bank next to its pair, one
``min_select`` register for each tile, a register between ``sum_col`` and
the merge's adders, and fewer readers on the result unit's select.

First route
-----------

The first global route stopped at once, because 3,880 pins of the bank
macros had no access point (``u_plane.g_bank[0].u_lo.u_macro/rd_out[0]`` the
first of them). The router's message is kept in ``tools/layout_log.rst``.
The floorplan had set the macros' places on the site and row grid, which
left their M4 pins between tracks. It now places tiles and macros with the
macro placement command, which moves each one onto its pins' tracks; the
tile channels are 10.81 um after that. With the stock clock tree the top
then routed with no router violations (top-6), but global routing overflowed
by 5,745 tracks, the tightest spot at (253, 120) um on the west side of bank
2's ``lo`` macro, and the routed design misses setup by 118.6 ps (TNS
-30.0 ns) after about 9,000 hold buffers. The GDS merge also lacked the
tile's GDS, which the top's settings now name. With the RTL of top-7 the
routed top misses setup by 75.4 ps (TNS -9.7 ns) and hold by 20.3 ps, with
3,956 tracks of global overflow and no router violations.

The early sign-off run on top-6's placed DEF passed its lock, placement,
exceptions, constrained and sdc checks (``SIGNOFF PARTIAL``), and noted that
``rst_n`` and ``ctl_rst_n`` are timed by their bounds alone, as intended.

Not yet run: a clock tree with the macros' clocks about 60 ps early, and the
whole sign-off.
