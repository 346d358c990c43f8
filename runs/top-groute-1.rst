Top global route 1
==================

``make top-groute`` from the clock tree of the placed top (clock stage
114 s), with the routed tile's views. Figures rest on the tile's abstract and
Liberty views and on the SRAMs' typical views, so they are estimates.

The clock stage builds one tree from the north port. The tiles are sinks
whose insertion delay the tree builder reads from the tile's Liberty (159 to
217 ps at SS), and their clock pins arrive at 212 to 218 ps at SS against the
registers' mean of 419 ps. The SRAM clock pins are taken off the net before
the tree is built and then driven each by a twin of the nearest leaf buffer,
which puts them at 424 to 459 ps. Hung straight on the nearest leaf nets, up
to 45 um from their drivers, they had arrived at 428 to 490 ps. The tree met
every hold check after repair and left one setup miss, in the flow's own
mode:

.. code-block:: text

   after repair, margins 10 ps setup and 10 ps hold
   setup SS      WNS   -4.7 ps, TNS     -4.7 ps
   hold SS       WNS   18.9 ps, TNS      0.0 ps
   hold FF       WNS    8.8 ps, TNS      0.0 ps
   clock SS      insertion mean 419.0 ps, min 405.2 ps, max 478.0 ps, spread 72.8 ps over 6456 registers
        -4.7  g_tile[6].u_tile/scan_out[0] -> scan_out[12]

Global routing then took 21 minutes, 25 of them in extra rounds to remove
overflow, and ended with none. The routes were 880,518 um long against a
placed HPWL of 566,000 um, and setup at SS fell to -315 ps (TNS -63.5 ns),
hold to -135 ps at SS and -141 ps at FF. The worst endpoint was the halo
read-modify-write into ``g_set[0].u_halo``. The run was stopped in repair.

Cause
-----

A second global route with only two overflow rounds left 3,376 overflowed
gcell edges, 3,009 of them horizontal on M6, all in the band over the four
large SRAMs (x 94 to 152 um and 222 to 277 um). 1,001 of those gcells had no
horizontal capacity at all. The SRAMs block M1 to M4, so M6 is the only
horizontal layer over them. The grid fed M8 by via stacks from every M5
strap, which stand 1.08 um apart, and each stack lands a 1.6 um tall pad on
M6 under the M8 strap. Under every M8 strap the M6 tracks were therefore cut
every 1.08 um, which took 40% of the M6 tracks over the band and the tiles.
M7 carried 0.5% of the demand.

With two rounds the routes were 748,865 um and setup was -93 ps, so most of
the loss came from detours around the blocked rows.

Fix
---

M8 is now fed through new M7 straps (0.544 um at a 10.8 um pitch) and the
M6 straps, and no stack runs from M5 to M8. The tile grid lays the same M6
and M7 straps over each tile. See :doc:`top-groute-2`.
