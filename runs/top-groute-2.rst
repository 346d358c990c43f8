Top global route 2
==================

``make top-groute`` at commit 6bf6ec0, on the grid that reaches M8 through
M7 straps (see :doc:`top-groute-1`). The stages from synthesis to the clock
tree ran again with the new grid and gave the same clock-stage figures as
before. Figures rest on the tile's views and the SRAMs' typical views, so
they are estimates.

Three routes of the same placed database were compared.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow rounds
     - Wire (um)
     - Setup SS (ps)
     - Hold SS, FF (ps)
   * - old grid, stock options
     - 25
     - 880,518
     - -315.1
     - -134.8, -140.8
   * - new grid, stock options
     - 11
     - 782,209
     - -158.4
     - +8.4, -25.5
   * - new grid, 30% critical nets, resistance-aware layers
     - 12
     - 778,690
     - -37.1
     - +21.1, +6.4

With the stock options the halo read-modify-write nets were routed on M2 to
M5 and M7 carried 1.4% of the demand. Routing the worst 30% of the nets first
and assigning layers by resistance moved them up.

Repair on the global routes then reached +10.5 ps of setup and +24.2 and
+10.0 ps of hold. Routing the repaired nets incrementally, which takes neither
routing option, dropped setup to -233.8 ps and hold to -41.9 ps at FF, so the
stage now routes every net again with the same options after repair:

.. code-block:: text

   after repair, margins 10 ps setup and 10 ps hold
   setup SS      WNS   -6.6 ps, TNS    -11.9 ps
   hold SS       WNS   20.0 ps, TNS      0.0 ps
   hold FF       WNS    6.9 ps, TNS      0.0 ps
   clock SS      insertion mean 409.9 ps, min 396.4 ps, max 459.6 ps, spread 63.2 ps over 6456 registers
        -6.6  g_set[0].u_halo.g_256x128.u_macro/rd_out[99] -> g_set[1].u_halo.g_256x128.u_macro/wd_in[109]
        -0.7  shot_valid -> u_shot_decoder.slot_data[1][37]$_DFFE_PP_/D

The stage took 971 s, 494 s of it in the two global routes. No gcell
overflowed, and check_antennas found nothing, as the kit has no antenna
rules.
