Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps
uncertainty, hold at SS and FF with 8 ps. Figures before routing use wire
parasitics estimated from placement. Top-level figures rest on the tile's
abstract and Liberty views written from the placed tile, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`tile-synthesis-1`
     - dad92f1
     - dsv_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,698
     - 3,449 cells
   * - :doc:`tile-place-1`
     - ceac628
     - dsv_tile
     - placement
     - +16.4
     - 0
     - not timed
     - not routed
     - not routed
     - 27,899
     - 6,808 core
   * - :doc:`top-place-1`
     - see record
     - dsv_top
     - placement
     - -1.6 (estimate)
     - -1.6
     - not timed
     - not routed
     - not routed
     - 42,031
     - 109,064 die
   * - :doc:`tile-route-1`
     - 4bc24f6
     - dsv_tile
     - GDS, SIGNOFF PASS
     - +24.7
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 30,589
     - 6,808 core
   * - :doc:`tile-route-2`
     - 7f831eb
     - dsv_tile
     - GDS, SIGNOFF PASS
     - +25.4
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 30,589
     - 6,808 core
   * - :doc:`top-place-2`
     - c1b950d
     - dsv_top
     - placement
     - -12.2 (estimate)
     - -12.2
     - not timed
     - not routed
     - not routed
     - 42,492
     - 109,064 die
   * - :doc:`top-groute-1`
     - 098ede7
     - dsv_top
     - global route (stopped)
     - -315.1 (estimate)
     - -63,464
     - -140.8 (FF)
     - 0 after 25 rounds
     - not routed
     - 47,876
     - 109,064 die
   * - :doc:`top-groute-2`
     - 6bf6ec0
     - dsv_top
     - global route
     - -6.6 (estimate)
     - -11.9
     - +6.9 (FF)
     - 0
     - not routed
     - 47,810
     - 109,064 die
   * - :doc:`top-route-1`
     - a231afd
     - dsv_top
     - GDS, SIGNOFF FAIL (DRC)
     - -38.4 (estimate)
     - -1,913
     - -1.9 (FF)
     - 0
     - 2 classes
     - 47,810
     - 109,064 die
   * - :doc:`top-route-2`
     - 4d1a6f6
     - dsv_top
     - GDS, SIGNOFF OPEN
     - -4.4 (estimate)
     - -4.4
     - +5.8 (FF)
     - 0
     - pass
     - 49,160
     - 109,064 die
   * - :doc:`top-closure-1`
     - 9eacfe7
     - dsv_top
     - GDS, SIGNOFF OPEN
     - +1.0 (estimate)
     - 0
     - +4.9 (FF)
     - 0
     - pass
     - 49,161
     - 109,064 die
   * - :doc:`release-1`
     - 6a58948
     - both, clean clone
     - tile SIGNOFF PASS; top stopped in the fix stage
     - tile +24.7; top -58.6 (estimate, vt stage)
     - -846.6
     - tile +11.7 (FF); top +3.3 (FF, vt stage)
     - 0
     - tile pass; top not judged
     - tile 30,596; top 49,154
     - 109,064 die
   * - :doc:`top-closure-2`
     - 8ed236c, dbbccc3
     - both, clean build folder
     - tile SIGNOFF PASS; top SIGNOFF OPEN
     - tile +15.8; top -7.3 (estimate)
     - -7.3
     - tile +9.3 (FF); top +6.7 (FF)
     - 0
     - tile pass; top pass
     - tile 30,623; top 48,492
     - 109,064 die
   * - :doc:`top-closure-3`
     - 9eb9b67 (trial, taken out in b0feeff)
     - dsv_top, from the fix stage
     - trial trim stage; SIGNOFF FAIL (routing, DRC, LVS)
     - -6.8 (estimate)
     - -18.6
     - +6.6 (FF)
     - 0
     - fail (corner spacing, 7 wires missing from the GDS)
     - top 48,492 and 555 new
     - 109,064 die
   * - :doc:`top-closure-4`
     - 112b7df (flow at 8723fca)
     - dsv_top, from placement
     - full sign-off; SIGNOFF OPEN (mutants, equiv, rtl)
     - +4.8 (estimate)
     - 0
     - +4.1 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`top-closure-5`
     - 58d6a62 and the trial patch
     - dsv_top, slew fix stage
     - port hold buffers; flat hold met, setup lost; not kept
     - -0.5 (estimate)
     - -0.5
     - +3.9 (FF)
     - n/a
     - 0 router violations
     - top 49,740
     - 109,064 die
   * - :doc:`top-closure-5` (sign-off)
     - fb37bbe and the held scan_in pins
     - dsv_top
     - full sign-off; SIGNOFF OPEN (mutants)
     - +4.8 (estimate)
     - 0
     - +4.1 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`top-closure-6`
     - aeae8e7
     - dsv_top, hold stage and full sign-off
     - 22 cells to RVT, wires unchanged; flat hold met; SIGNOFF OPEN (mutants)
     - +4.8 (estimate)
     - 0
     - +4.1 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`release-2`
     - 64a4ca4, then 7e73e36
     - both, clean clone
     - make signoff from RTL to GDS, both sign-off runs and every check
     - +4.8 (estimate)
     - 0
     - +4.1 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`release-3`
     - f6c1c52
     - both, clean clone
     - make signoff in one piece, 5 h 0 min; same DEF, GDS and views as the record
     - +4.8 (estimate)
     - 0
     - +4.1 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`eco-route-1`
     - c703652
     - dsv_top
     - incremental detailed route of the ECO stages, cause of DRT-1231
     - +2.8 after the repair stage (estimate)
     - 0
     - +5.5 (FF)
     - 0
     - 0 router violations
     - top 49,726
     - 109,064 die
   * - :doc:`top-closure-7`
     - 47b470c
     - dsv_top
     - rebuilt from the route stage, sign-off, flat timing, hand-off
     - +2.9 (estimate)
     - 0
     - +5.4 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`release-4`
     - d100c93
     - both, clean clone
     - release 1.0: make signoff and make handoff, 4 h 4 min; same DEF, GDS, views and hand-off as the record
     - +2.9 (estimate)
     - 0
     - +5.4 (FF)
     - 0
     - pass
     - top 49,727
     - 109,064 die
   * - :doc:`scan-hold-1`
     - d100c93
     - both
     - clock tree before repair: power by kind of cell, hold of every scan hop at FF, chains reordered along the tree
     - n/a
     - n/a
     - -11.8 tile, -39.9 top (scan hops, FF)
     - n/a
     - n/a
     - hold buffers on scan inputs 1,340 tile, 1,327 top
     - n/a
   * - :doc:`view-timing-1`
     - d100c93
     - both
     - tile views against flat timing at every tile port; flat timing at the tiles' scan inputs
     - views up to 46.9 optimistic (setup)
     - n/a
     - views up to 19.9 optimistic (FF); flat costs scan inputs 1.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`top-closure-8`
     - 57c1848
     - both
     - rebuilt from the floorplan with the chains along the tree, sign-off, flat timing, scan checks
     - +4.5 (estimate)
     - 0
     - +7.6 (FF)
     - 0
     - pass
     - tile 29,373, top 48,266
     - 109,064 die
   * - :doc:`release-5`
     - c2ad3b1
     - both, clean clone
     - release 1.1: make signoff and make handoff, 3 h 22 min; same DEF, GDS, views and hand-off (SDCs included) as top-closure-8
     - +4.5 (estimate)
     - 0
     - +7.6 (FF)
     - 0
     - pass
     - tile 29,373, top 48,266
     - 109,064 die
   * - :doc:`top-closure-9`
     - 17e728e
     - both, clean clone
     - the target-stream mend, rst_n timed in the scan modes, flat timing judged: make signoff and a sign-off with --record
     - +2.7 (estimate)
     - 0
     - +3.8 (FF)
     - 0
     - pass
     - tile 29,373, top 48,471
     - 109,064 die
   * - :doc:`flat-timing-1`
     - a231afd
     - both
     - flat timing
     - -38.4 (estimate)
     - -1,871
     - -2.7 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`scan-shift-1`
     - a231afd
     - both
     - scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,112 scan flops
     - n/a
   * - :doc:`function-1`
     - d0f4788
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`function-2`
     - 7b2f0c3
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
