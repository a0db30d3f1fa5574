Scan paths in the layout flow
=============================

The layout flow reads the constraints without a mode, so ``scan_en`` stays
free and the shift paths get hold repair with the functional ones. In the
first top placement (top-1) that also timed ``scan_en`` into every SE pin
at the functional port budget of 370 ps, through the tiles' own enable
trees:

::

  u_tile_3/scan_en (ime_tile)           404.08  869.05 -464.97 (VIOLATED)
  u_tile_2/scan_en (ime_tile)           405.01  858.44 -453.43 (VIOLATED)
  u_ref_in.g_column[3].north_high[116]$_DFF_P_/SE (SDFHx4_ASAP7_75t_R)  667.15  947.47 -280.32 (VIOLATED)

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so these
paths are only ever timed at the shift period there. The flow alone now
gives paths from ``scan_en`` and ``scan_in`` 13 periods (10 ns) to set up,
with the hold check left at the launch edge. The branch is skipped when
sign-off sets a mode and when the tile's timing views are written.

The first version counted the hold multicycle at the launch clock. For
``scan_in`` paths into ``ctl_clk`` registers that moved the hold check by
12 ``clk`` periods against 13 ``ctl_clk`` periods of setup (top-4):

::

  u_csr.u_ref_error.seen$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 8898.11  257.69 -8640.42 (VIOLATED)

Both multicycles now count at the capture clock (``-end``).

The top's own chains first ran in stripes from west to east, as in the
tile, so a chain in the middle of the spine ended 230 um from its port on
the west or east edge. The stitching now splits each clock's flops between
the edges that hold its ports, cuts each part into bands in the order of
the ports along the edge, and walks each band out from the edge and back.
A chain then begins and ends next to its ports. The one ``ctl_clk`` chain
takes the port nearest the CSR's flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Worst endpoint
   * - top-1
     - -465.0
     - -846,064
     - ``u_tile_3/scan_en``
   * - top-2, scan_en at the shift period
     - -243.6
     - -15,746
     - ``u_plane.g_bank[0].u_hi.u_macro/wd_in[100]``
   * - top-3, chains towards their ports, scan_in too
     - -188.1
     - -12,763
     - ``u_plane.g_bank[3].u_hi.u_macro/wd_in[49]``

Still open: the tiles' chains end at tile pins up to 280 um from their top
ports, and ``scan_out`` is held to 370 ps in ``func``. After repair the
worst of them has 5.9 ps of slack at placement (``scan_out[51]``).

Replaced by one constraint set
------------------------------

The flow-only multicycle is gone. It made the flow close another constraint
set than sign-off judged, and sign-off then read the scan ports at the
functional budget through the tiles' views (-475 ps at top-13). Both the flow
and sign-off now read the same ``func`` constraints: ``scan_en`` is free, the
setup paths from ``scan_en`` and ``scan_in`` to ``clk`` registers and from
``clk`` registers to ``scan_out`` are false (``scan_en`` is 0 in every
functional cycle, which both benches assert), hold stays checked, and the few
paths into and out of the ``ctl_clk`` registers are bounded as a crossing by
one ``ctl_clk`` period. ``shift`` times ``scan_en`` at the shift period. The
routed top of run signoff-1 passes every setup and hold check of sign-off in
both modes.
