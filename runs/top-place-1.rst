Top placement 1
===============

``make top-place`` with the tile's abstract and Liberty views from its placed
database. All figures here are estimates, because they rest on those views.

.. code-block:: text

   die width     4 x 85.104 (tiles) + 3 x 11.664 (channels) = 375.408 um
   die height    2 x 85.320 (tiles) + 2 x 11.880 (channels) + 96.120 (band) = 290.520 um
   strip         x 157.680 to 217.728 um, 60.048 um wide
   SRAM groups   x 72.576 to 302.704 um, 230.128 um with the strip
   cells         42031 (flops 6440, scan flops 6440, clock gates 1, buffers 5089)
   SLVT cells    7986 (19.0%)
   setup WNS     -1.6 ps
         -1.6  report_ready -> u_reader.committed[5]$_SDFF_PP0_/D
         -0.0  g_set[1].u_halo.g_256x128.u_macro/rd_out[0] -> g_set[0].u_halo.g_256x128.u_macro/wd_in[0]

The read-modify-write path of the rasterizer (SRAM read data, zero select,
saturating add, SRAM write data) and the report credit from ``report_ready``
are the critical structures, both within 2 ps. The worst read-modify-write
paths run from one set's read data to the other set's write data: the write
data bus is shared by both sets, so these paths exist in the netlist, and they
are timed as they are.

The top's own logic synthesized to 39,832 cells and placed at 42,031, against
the plan's estimate of 18,000. Most of the difference is the report FIFO with
two write ports in ``dsv_flag_reduce`` (about 10,000 cells), the rasterizer's
24 saturating adders and contribution multipliers with their pipeline
registers (about 12,700) and the decoder's queue and configuration (about
6,600). The function is as planned, so the specification's estimate is
corrected instead (see the plan's budgets). The synthesized count stays under
the locked ceiling of 1.5 x 36,000.
