Scan shift 1
============

``make check-scan`` on the routed top's netlist (commit 6bf6ec0 with the
views fix of f6ee3b8) with the routed tile's netlist in all eight instances.
The script traces every chain through the netlists, then shifts a random
pattern and a 0011 flush through all 16 chains at once in Verilator, in shift
mode, 5,508 cycles. Tracing took 18 s, the build 209 s and the simulation
6 s.

.. code-block:: text

   chain length   top  tile  tile chain               result
   0       1819   402  1417  g_tile[0].u_tile chain 0 PASS out after 1819 shifts, inverted
   1       1820   403  1417  g_tile[0].u_tile chain 1 PASS out after 1820 shifts, not inverted
   ...
   15      1820   403  1417  g_tile[7].u_tile chain 1 PASS out after 1820 shifts, not inverted
   scan_shift: 29112 scan flops, 6440 in the top and 2834 in each of 8 tiles; chain lengths add to 29112
   PASS scan_shift: 16 chains, 29112 scan flops

``make check-scan-selftest`` cuts one link of chain 5 (the SI of its middle
top flop tied low in a copy of the netlist). The trace then reports 203 flops
of the top on no chain and tile 2's chain 1 entered by no top chain, the
simulation sees no shift at chain 5, and the other 15 chains pass, which is
what the self-test requires.

The cells have no delay in this simulation, so hold on the shift paths rests
on static timing in shift mode (see :doc:`flat-timing-1`).
