Top placement 2
===============

``make top-place`` at 4 threads from commit c1b950d (floorplan 6 s, grid
99 s, placement 361 s), with the routed tile's views. All figures rest on the
tile's abstract and Liberty views, so they are estimates.

.. code-block:: text

   cells         42492 (flops 6440, scan flops 6440, clock gates 1, buffers 5279)
   SLVT cells    7678 (18.1%)
   setup WNS     -12.2 ps
        -12.2  g_tile[6].u_tile/scan_out[0] -> scan_out[12]
         10.2  report_ready -> u_reader.committed[5]$_SDFF_PP0_/D
         17.0  g_set[0].u_halo.g_256x128.u_macro/rd_out[107] -> g_set[1].u_halo.g_256x128.u_macro/wd_in[99]
         75.6  rst_n -> shot_ready

An earlier placement of the same floorplan, run stage by stage, gave these
figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack at SS
   * - ``rst_n`` to ``report_valid``
     - -20.8 ps
   * - ``g_tile[6]/scan_out[0]`` to ``scan_out[12]``
     - -10.2 ps
   * - SRAM halo read-modify-write
     - +15.9 ps
   * - Distribution to the tile inputs
     - +396.7 ps
   * - Through bus: in, between stages, out
     - +383.8, +481.8, +137.9 ps

The halo read-modify-write was at -277 ps until placement ran
``repair_timing -setup`` with a 20 ps margin. The ``rst_n`` paths exist only
in the flow's own mode, which leaves ``test_mode`` free and so opens the reset
bypass into the gated handshake outputs. Sign-off's func mode holds
``test_mode`` at 0, and capture and shift run at 10 ns. The scan-out path
crosses the south half of the die within the functional budget that the flow
mode applies to it.

The early sign-off of the top's synthesized netlist passes lock, sdc (29 of
29), constrained (26 of 26) and exceptions, once the tile has a typical
Liberty view.

The top's own logic spreads beyond the 60 um centre strip into the band above
and below the SRAMs, because it is 2.3 times the planned size (see
:doc:`top-place-1`). The clock tree, hold repair and routing of the top are
not done.
