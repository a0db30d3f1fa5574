Flat timing across the hierarchy
================================

Sign-off times the top with each tile as its Liberty view, so paths inside a
tile and the tile's real clock latency are not seen there. ``make
flat-timing`` links the top's routed netlist over the tile's netlist in all
eight tile instances, reads the top's SPEF and the tile's SPEF into every
instance, and times ``constraints/ime.sdc`` in each mode (``func``,
``shift``) at the slow corner (SS libraries) and the fast corner (FF
libraries), one corner a session, with propagated clocks, 5% OCV and 10% on
the typical-only bank macros. ASAP7 has one set of extraction rules, and
sign-off extracts both corners with it, so the SPEFs as the flow extracted
them serve as maximum RC at the slow corner and minimum RC at the fast one.
Paths that pass through a bank macro are marked as estimates.

Run on the saved top-7
----------------------

The run used the saved top-7 layout (``build/snap_top7``, routed from an
older top RTL with the stock clock tree) and the routed tile in
``build/ime_tile/final``, with ``make flat-timing
CHECK_TOP_DIR=build/snap_top7``. Each session took about 30 s on four
threads. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - func slow setup / hold
     - func fast setup / hold
     - shift slow setup / hold
     - shift fast setup / hold
   * - all
     - -451.7 / -20.3
     - -64.4 / +2.6
     - +7177.6 / -20.3
     - +7564.9 / +2.6
   * - register to register
     - -71.7 (estimate) / -20.3
     - +108.8 (estimate) / +2.6
     - +9130.4 / -20.3
     - +9368.1 (estimate) / +2.6
   * - inside the tiles
     - +10.5 / +21.5
     - +340.5 / +5.8
     - +9269.8 / +21.5
     - +9599.8 / +5.8
   * - top registers into tiles
     - -29.9 / +94.0
     - +294.1 / +31.2
     - +9229.4 / +94.0
     - +9553.4 / +31.2
   * - tiles out to top registers
     - -57.9 / +99.0
     - +278.3 / +45.4
     - +9201.4 / +99.0
     - +9537.6 / +45.4
   * - ports into tiles
     - -451.7 / +53.9
     - -51.0 / +12.8
     - +7177.6 / +53.9
     - +7578.3 / +12.8
   * - tiles out to ports
     - -65.5 / +40.3
     - +136.7 / +17.6
     - +7563.8 / +40.3
     - +7766.0 / +17.6

In ``func`` at the slow corner, 879 endpoints miss setup (TNS -32,281 ps)
and 2 miss hold (TNS -28.4 ps). The worst setup paths run from ``scan_in``
through a chain of repair buffers to the scan input of a tile or CSR flop,
which the ``func`` budget of 370 ps cannot carry::

  setup: -451.69 ps  scan_in[115] -> u_tile_5/u_minimum.g_entry[7].minimum_sad[10]$_DFF_P_/SI
  setup: -427.29 ps  scan_in[180] -> u_csr.done_count[7]$_DFFE_PP_/SI

Across the tile boundary, 57 endpoints miss setup into the tiles and 29 out of
them, for example::

  -29.91 ps  u_result.tile_min_select[4]$_DFFE_PP_/QN -> u_tile_3/u_readout.min_data[4]$_DFF_P_/D
  -57.89 ps  u_tile_6/u_shape.g_tall.sum_4x8[0]$_DFF_P_/QN -> u_merge.slice_sum[103]$_DFF_P_/D

The two hold misses are inside the top's partial-plane minima, the same
-20.3 ps that the flow reported for top-7. Inside the tiles every path
meets, and the worst figures (10.5 ps setup at the slow corner, 5.78 ps
hold at the fast one) equal the flow's figures of the routed tile-3, so the
top's clock tree cost the tile's internal paths nothing in this layout. No endpoint is unconstrained
in any mode. The 32 input ports listed by the unconstrained check
(``ctl_wdata[31:3]``, ``ctl_wstrb[3:1]``) drive nothing in this netlist and
hold no path. The misses are those of an old layout and are expected. The
checks of the rebuilt top will replace these figures.

Run release-1
-------------

In run release-1 (``runs/release.rst``) the script timed the routed levels
built from a clean checkout of commit 8429750, in both modes at both
corners. Every session passed with no unconstrained endpoint. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - func slow setup / hold
     - func fast setup / hold
     - shift slow hold
     - shift fast hold
   * - all
     - +10.56 / +10.60
     - +185.61 / +3.49
     - +10.60
     - +3.49
   * - inside the tiles
     - +18.63 / +10.60
     - +333.77 / +3.49
     - +10.60
     - +3.49
   * - top registers into tiles
     - +39.04 / +84.31
     - +343.40 / +33.00
     - +84.31
     - +33.00
   * - tiles out to top registers
     - +75.76 / +48.90
     - +360.60 / +18.41
     - +48.90
     - +18.41

In ``func`` no path runs from a port into a tile or from a tile to a port
under a setup check, because the scan ports' setup paths are false in that
mode. Their hold is checked (+9.02 ps at the fast corner into the tiles).
The worst hold inside a tile, +3.49 ps at the fast corner, is 0.4 ps better
than the tile's own sign-off figure (+3.1 ps). The earlier misses of top-7
are gone.

How the script fails
--------------------

The script exits 1 on negative slack, on an unconstrained endpoint, on a
missing input, on a link error, on a warning or error while the SPEFs or the
SDC are read, and on a loaded net without parasitics. It was seen to fail
on these bad inputs:

* a missing top SPEF: ``FAIL missing file build/snap_top7/nosuch.spef``
* the top's SPEF given as the tile's: the parasitics failed to read, at the
  net ``ctl_araddr[0]``, which leaves ``u_tile_0`` by a port
* a tile netlist copy with one flop renamed to a cell that no library has
  (``SDFHx9_ASAP7_75t_R``): ``FAIL link of ime: ... is neither a module nor
  a library cell``
* an SDC copy that names ``ref_start`` for ``ref_first``: the constraints
  failed to read, on the missing port ``ref_start``

The failing lines of the last two cases, which quote the layout tool's
messages, are kept in ``tools/layout_log.rst``.

Notes and limits
----------------

* The SDC's port budgets count from the mean clock arrival at the
  registers. In the flat netlist the tiles' registers count as well as the
  top's, while sign-off's top run takes only the top's own registers. Port
  path figures can therefore differ a little from sign-off's.
* The clock gates' conditional falling arc (``ENA + !ENA * SE``) was made
  unconditional in a trial copy of the libraries for ``shift``, where the
  scan enable holds every gate open. Timing and the unconstrained count did
  not change, so the script reads the libraries unchanged.
* 466 drivers have no parasitics. All of them drive nothing (unused bank
  read data and unused full-adder outputs), and the script checks that.
* No flat run was compared with a sign-off run of the top, which has not
  been made on this layout.
