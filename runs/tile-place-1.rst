Tile placement 1
================

``make tile-place`` at 8 threads (synthesis 15 s, floorplan 7 s, placement
61 s). The floorplan script sized the core from the synthesis area:

.. code-block:: text

   synthesis area      3449.2 um2
   scan swap adds      206.6 um2
   expected growth     1.08
   core area needed    6807.3 um2
   core                82.404 x 82.620 um (306 rows, 1526 sites)
   die                 85.104 x 85.320 um

The tile is therefore 85.1 um square, not the plan's 80 um, which widens the
die to 375.4 um. After timing-driven placement and repair:

.. code-block:: text

   cells         27899 (flops 2834, scan flops 2834, clock gates 4, buffers 774)
   utilization   54.5%
   SLVT cells    3548 (12.7%)
   setup WNS     16.4 ps
         16.4  flag_valid$_SDFF_PP0_/QN -> flag_valid
         71.0  column_pixels[120]$_DFF_P_/QN -> scan_out[0]
        100.4  g_lane[0].u_horizontal.pair_kernel[22] -> g_lane[0].u_horizontal.product[69]

The worst paths are the output ports, whose budget is 70% of the period
outside the tile, then the multiply stage of the horizontal pass with 100 ps
to spare. The two scan chains hold 1,417 flops each and invert, because SDFH
has only a QN output.

Without ``SIGNOFF_MODE`` the flow first timed ``scan_en`` at 941 ps into every
SE pin and read -64.6 ps. ``scan_en`` changes only in shift mode, which runs at
10 ns, so the flow's SDC gives it a multicycle of 10 (hold 9) with that
reason. Sign-off's modes hold ``scan_en`` by case analysis and never read the
exception.

The floorplan check (``make check-floorplan``) passed its seven items, and
failed as intended on a database with one pin moved to the east edge and on
one with a third of the SI pins disconnected.
