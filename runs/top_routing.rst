Top clock tree and routing
==========================

The first routed top (top-7) used the stock clock tree. Its bank macros were
clocked with the core registers instead of ahead of them, global routing
ended 3,956 tracks over the adjusted capacity, and setup missed by 75 ps.
Runs top-8 to top-10 changed the tree, the global-route reserve and three
places in the RTL. Slack figures are the flow's final report at the slow
corner, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - WNS (ps)
     - Hold
     - Worst paths
   * - top-7
     - stock tree, 25% reserve on every layer
     - 3,956
     - -75.4
     - -20.3 ps
     - plane datapath, ports
   * - top-8
     - bank clock gates moved up the tree, 15% reserve on M4 to M7
     - 80
     - -75.7
     - -0.9 ps (2 ends)
     - ``ref_valid`` to the head register's clock gate (-81), tile
       ``scan_out`` to the block's ``scan_out`` ports (-63)
   * - top-9
     - stream receivers' gates open on ready (RTL)
     - 93
     - -49.3
     - met
     - ``ref_data`` into the head and skid registers (-32)
   * - top-10
     - reference lanes gated apart (RTL), bank gates climb until 55 ps early
     - 118
     - -68.8
     - met
     - tile ``scan_out`` (-57), plane minimum gates' enables and adders
       (-48 to -20)

Global routing
--------------

In top-7 the tightest area lay in the spine beside a bank pair, and the
same layout then routed in detail with no violation, so the stock 25% reserve
on every layer was far below what the router could use there. The top now
keeps 25% on M2 and M3, where the cells' and macros' pins take tracks, and 15%
on M4 to M7 (``flow/ime/fastroute.tcl``). The overflow fell to 80 to 118
tracks, each gcell edge at most one track over, with free tracks on all of
them.

Bank macro clocks
-----------------

The stock tree put each macro's clock gate at the leaf level, so the macros'
clock pins came between 11 ps ahead of and 33 ps after the core registers'
mean arrival (top-10, before the move). After the
tree is built, ``flow/ime/macro_clocks.tcl`` now moves each bank macro's gate
to the driver net one level up the tree, and again, until the macro's pin is
at least 55 ps ahead of the core registers' mean::

  [INFO FLW-0950] core registers' mean clock arrival 535.8 ps over 10414 registers
  [INFO FLW-0953] u_plane.g_bank\[0\].u_hi.u_macro: gate up 2 levels, clock pin 527.2 ps before, 468.5 ps now, 67.3 ps ahead of the mean
  [INFO FLW-0953] u_plane.g_bank\[1\].u_lo.u_macro: gate up 3 levels, clock pin 560.7 ps before, 449.7 ps now, 86.1 ps ahead of the mean

In top-10 the eight macros are 58 to 86 ps ahead. A first version (top-8)
moved each gate once by a fixed 60 ps of the gate's own arrival, which left
the macros only 19 to 86 ps ahead, because the wire from the upper net adds
its own delay.

Clock gates at the ports
------------------------

The tree builder places an integrated clock gate where its branch joins the
tree, so a gate that clocks hundreds of registers sits far ahead of them. The
head register's gate clocked 517 registers along the whole south edge, and
its clock pin came 300 ps ahead of the registers' mean::

  Startpoint: ref_valid (input port clocked by clk)
  Endpoint: u_ref_in.u_head_gate.u_icg (rising clock gating-check end-point clocked by clk)
    370.00  944.00 ^ input external delay
          1012.62   data arrival time
          1015.24 ^ u_ref_in.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
           -64.72   library setup time
           -84.10   slack (VIOLATED)

No port budget leaves room for that, so the source and reference receivers
now open their gates on their own registered ready, which rises a cycle after
valid (commit "Open the stream receivers' clock gates on ready"). The
interface specification states the extra cycle, which costs nothing while a
stream stays valid.

In top-9 the same wide branch moved the problem to hold. At the fast corner
the skid registers' clocks came 56 ps after the mean, and at the slow corner
76 ps before it, so hold repair put six buffers (115 ps) on every ``ref_data``
bit and setup then missed by 32 ps. Each reference lane now has its own head
and skid gates beside its ports (top-10), and those paths meet.

Runs top-11 to top-14
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - top-11
     - timing repair on the routed database (``flow/ime/route_repair.tcl``)
     - 118
     - -68.8
     - -3,221
     -
   * - top-12
     - running minima select their data (RTL); price of area 20
     - 89
     - -22.7
     - -84
     - 28.9%
   * - top-13
     - SLVT buffers and inverters barred
     - 112
     - -41.0
     - -732
     - 5.45%
   * - scan-1
     - experiment on top-13: ``scan_in`` at its functional budget in the flow
     - 97
     - -203.5
     - -7,331
     -
   * - top-14
     - bump feed points on their own straps, M8 and M9 straps to the die edge
     - 112
     - -41.0
     - -736
     -

The repair on the routed database gained nothing in top-11. Room was not
short (51,621 um2 free, 487.7% of the cells' area), but at that slack the
repair valued 1% of the period at only 1.2% of area, so each further step
cost more than it gained. The repair's lines are kept in
``tools/layout_log.rst``.

The top now sets the repair's price of area to 20 at the floorplan, in the
repair hook of ``tools/`` (``tools/README.rst``, "Hooks"), and the database
keeps it. With the minima's compare moved out of their gates' enables,
top-12 came within 23 ps with 11 failing ends, but its repair spent 16,856
SLVT buffers on long wires, 28.9% of the logic cells against 25%. Barring
SLVT buffers and inverters took top-13 to 5.45% SLVT and -41 ps (108 ends):
the plane's adders from the lo word to the hi word (-41 ps, 21 ends), tile
``scan_out`` to the ports (-30 ps) and ``ref_data`` into the head registers
(-14 ps).

The whole sign-off of top-13 (``runs/signoff_top.rst``) then timed the
``scan_in`` ports into the tiles' scan inputs at the functional budget of
370 ps, which the flow gives only the shift rate. Run scan-1 gave them the
functional budget in the flow as well: their miss fell from 475 ps to 77 ps,
but the repair's effort went to them and the datapath lost 10 to 50 ps, so
that change was not kept. The scan ports sit on the west and east edges, up
to 230 um from the middle tile columns, which leaves little of 370 ps.

Still open
----------

* The tiles' ``scan_out`` ports in ``func`` mode, held to 370 ps (-30 ps in
  top-13): the tile's clock-to-``scan_out`` is 350 ps (215 ps of it its own
  tree), and the wire from the middle tile columns to the west and east
  edges takes up to 230 ps more.
* The plane's adders (lo word to hi word, tree sums), -41 ps in top-13.
* The ``scan_in`` ports at the functional budget, above.
