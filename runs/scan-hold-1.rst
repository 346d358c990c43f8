Scan hold 1
===========

Where the power and the cells added after placement go in release 1.0, and
why most hold buffers sit on the scan shift paths. Everything here was
measured on the databases of :doc:`release-4` (commit d100c93) and on their
clock trees rebuilt before repair, so it describes release 1.0 as built. The
top's figures rest on the tile's views and the SRAMs' typical views, so they
are estimates.

Power by kind of cell
---------------------

``scripts/power_split.tcl`` (``make report-power-split``) sorts sign-off's
instance power table (``power/instances.tsv``, the workload at TT) by kind of
cell. The clock tree is the tree's buffers and the clock gates, and the hold
buffers on scan inputs are the chains of hold buffers that end on SI pins
alone.

.. code-block:: text

   power_split: dsv_tile, 5.849 mW over 133838 instances
     clock_tree      2.239 mW     739 cells
     registers       2.370 mW    2834 cells
     logic           1.200 mW   25058 cells
     hold_scan       0.026 mW    1340 cells
     hold_other      0.015 mW     652 cells
     physical        0.000 mW  103215 cells
     leakage         0.057 mW (in the kinds above)
   power_split: dsv_top, 45.516 mW over 1140515 instances
     clock_tree      9.497 mW    1549 cells
     registers       9.179 mW    6451 cells
     logic           8.042 mW   38471 cells
     hold_scan       0.029 mW    1327 cells
     hold_other      0.583 mW    1929 cells
     macros         18.186 mW      14 cells
     leakage         0.888 mW (in the kinds above)

The top's table holds its own cells and the six SRAMs at their Liberty
power, with the tiles at zero. Sign-off's 112.306 mW adds the tile's own
sign-off power eight times (46.789 mW) and the SRAMs' estimates of the
limits (20.0 mW), which is 112.305 mW. The hold buffers on scan inputs draw
0.026 mW in the tile (0.4%) and 0.029 mW at the top. At the workload a
flop's QN toggles little, so these buffers cost area and cells more than
power. The clock tree and the registers draw 79% of the tile's power and the
clock tree alone 38%.

Hold of the scan hops before repair
-----------------------------------

A scan hop is a flop's QN driving the next flop's SI. The clock stage was
run on copies of the placed databases as far as its repair, and
``scripts/scan_hold.tcl`` timed every hop at FF as the repair times it
(``make report-scan-hold`` now does this on the ``cts.odb`` that the clock
stages write). ``scripts/scan_hold.py`` splits each slack into the launch
flop's clock-to-output delay, the wire, the hold time, the 8 ps uncertainty,
the skew between the two flops' clock pins (less the common path's
pessimism) and what the 5% derates take.

.. code-block:: text

   scan_hold: 2832 hops, hold at FF before repair, flow margin 15 ps      (dsv_tile)
     sharing one clock leaf     1020 (36.0%)
     slack                      mean   17.7, min  -11.8, median   17.2, max   53.3 ps
     skew                       mean    2.2, min  -17.7, median    1.0, max   21.4 ps
     clock_to_q                 mean   37.7, min   29.6, median   35.0, max   63.3 ps
     hold                       mean    4.3, min   -0.4, median    4.7, max    7.2 ps
     derates                    mean   -5.7, min  -18.8, median   -4.2, max   -1.5 ps
     slack below  0.0 ps       87 (3.1%)
     slack below 15.0 ps       1099 (38.8%)
     asked by the margin        1099 (38.8%), 8640 ps in all, 401 ps of it below 0 ps
     one leaf     1020 hops, skew mean   0.0 ps, slack mean  25.3 ps, asked 0
     two leaves   1812 hops, skew mean   3.4 ps, slack mean  13.5 ps, asked 1099

   scan_hold: 6418 hops, hold at FF before repair, flow margin 10 ps      (dsv_top)
     sharing one clock leaf     2429 (37.8%)
     slack                      mean   17.1, min  -39.9, median   17.1, max   89.3 ps
     skew                       mean    1.5, min  -38.9, median    0.5, max   49.0 ps
     slack below  0.0 ps       278 (4.3%)
     slack below 10.0 ps       688 (10.7%)
     asked by the margin        688 (10.7%), 7770 ps in all, 3508 ps of it below 0 ps
     one leaf     2429 hops, skew mean   0.0 ps, slack mean  21.1 ps, asked 0
     two leaves   3989 hops, skew mean   2.3 ps, slack mean  14.6 ps, asked 688

Every hop that the margin reaches runs between two clock leaves. A hop
within one leaf keeps at least 15.2 ps in the tile, since the launch flop's
clock-to-output delay (29.6 ps at least) is well above the hold time and the
uncertainty, and the derates take only about 1.5 ps there. Between two
leaves the skew swings from -18 to +21 ps and the derates of the unshared
clock path take up to 19 ps. In the tile 95% of what the repair was asked
for on these hops is the margin's and 5% a real miss. The chains were
stitched by location after placement, so only 36% of the hops fell within
one leaf, and the tree builder's leaves hold about eight flops each (369
leaf nets in the tile).

Fix
---

The clock stages now reorder each chain along the tree once it is built
(``scan_restitch_by_tree`` in ``flow/common/scan.tcl``). A chain keeps its
flops, its ports and port buffers and, at the top, its lockup latch, and
takes its flops in the order of a walk down the tree: the flops of one leaf
net together, each the nearest to the one before, then the nearest subtree.
Buffers that the placement repair had put between two hops are left without
a load and removed. On the same trees:

.. list-table::
   :header-rows: 1

   * - Level
     - Hops within one leaf
     - Flop-to-flop length (um)
     - Hops under the margin
     - Asked of the repair (ps)
   * - ``dsv_tile``, by location
     - 1,020 of 2,832
     - 5,259
     - 1,099
     - 8,640
   * - ``dsv_tile``, along the tree
     - 2,451
     - 6,542
     - 80
     - 214
   * - ``dsv_top``, by location
     - 2,429 of 6,418
     - 27,143
     - 688
     - 7,770
   * - ``dsv_top``, along the tree
     - 5,440 of 6,419
     - 13,177
     - 45
     - 312

In the tile the walk lengthens the scan wiring by a quarter, since a leaf's
flops lie in a patch that the location order crossed in strips. At the top
it halves it, because the location order ran two long strips through each
share.

The flow's hold margins were left as they are, since the reorder alone
removes nearly all of what they asked on these paths.
