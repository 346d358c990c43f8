Top route 2
===========

``make top-eco`` at commit 4d1a6f6, from synthesis, since the synthesis change
below renames flops, then ``make top`` with the threshold-voltage stage of the
next commit. Figures rest on the tile's views and the SRAMs' typical
views, so they are estimates.

Supply grid
-----------

The two DRC classes of :doc:`top-route-1` come from the tile grid's stacks
from M5 to M8, not from the tile edges as that record said. The marker
boxes, read against the database, sit on every stack over a tile in the
sampled windows (M6.W.2 at x = 1.623 to 1.677 um, y = 226.232 to 227.768 um,
for one): each stack under a 1.6 um M8 strap left M6 and M7 pads of 54 nm by
1.536 um, against the deck's 640 nm maximum width of M6, and its V7 array of
21 rows reached 28 nm past the 20-row pad of M7 (V7.M7.EN.1, all 27 markers
inside a tile or its halo). ``add_pdn_connect -max_rows 6`` on the tile grid
now gives pads of 0.444 um and arrays of six rows on V5, V6 and V7 alike.

Synthesis
---------

The rtl check's 20 differing and 48 undecided registers of
``u_rasterizer.prepared_row_dose`` were a naming fault of synthesis. The
array has 24 rows of 11 bits, written row by row in one loop. Yosys's memory
passes merged the 24 write ports into wide ports and widened the memory to
three words of 88 bits, so the netlist's flop ``prepared_row_dose[1][0]``
held row 8, bit 0, and the check, which pairs registers by name, compared it
with row 1, bit 0 of the RTL (synth.log: "Consolidating write ports of memory
dsv_top.u_rasterizer.prepared_row_dose by address", 23 merges). The same
happened to ``engine_row_dose`` and ``contribution``, whose flops the check
listed as "only in the final netlist". The top's synthesis now maps its
register arrays with ``memory -nowiden`` before the generic passes, and the
flops keep their rows (``prepared_row_dose[0..23][0..10]``); the tile, whose
check passed, is synthesized as before and its netlist is unchanged. The top
came out with 40,450 cells against 39,832 and 6,435 flops against 6,440.

Global route
------------

Between the global routes and the extracted wires, :doc:`top-route-1` lost up
to 45 ps of setup, 9 ps of hold at FF, and left 452 pins over the slew limit.
One of them, ``place10966/A``, sits on a net of 174 um between two placement
buffers, which the full global route after repair had put on M2 and M3
(8.1 kOhm, 44 fF in the SPEF; 541 ps of slew). No repair saw that net, since
the repair ran before that route. The stage now repairs with margins of 40 ps
of setup, 12 ps of hold, 30% of slew and 20% of capacitance, routes every net
again, and repeats both once when anything is still over a limit.

A hold margin of 20 ps put 4,599 endpoints under repair, and each hold buffer
made the global router update its routes (seen in a stack trace of the
running process: ``RepairHold::makeHoldDelay`` into
``GlobalRouter::updateDirtyRoutes``); that run was stopped after 18 minutes
in hold repair. With 12 ps, 218 endpoints took 212 buffers.

.. code-block:: text

   after global route
   setup SS      WNS  -19.7 ps, TNS   -411.1 ps
   hold SS       WNS    5.7 ps, TNS      0.0 ps
   hold FF       WNS    3.2 ps, TNS      0.0 ps
   after the first repair and route:  setup -16.2 ps, hold +21.5 (SS) +6.5 (FF), 37 pins over slew
   after the second repair and route
   setup SS      WNS   -6.8 ps, TNS    -16.8 ps
   hold SS       WNS   22.9 ps, TNS      0.0 ps
   hold FF       WNS    8.5 ps, TNS      0.0 ps
   limits        18 pins over slew, 0 over capacitance
   cells         49122 (flops 6435, scan flops 6435, clock gates 1, buffers 11198)

The first repair reached +5.6 ps of setup on the old routes, and routing every
net again took it to -16.2 ps: the full route moves nets between layers, so
a repair before it is only as good as the next route's layers. The stage took
2,724 s, most of it in repair on the global routes.

Detailed route and repair
-------------------------

The detailed route took 3,140 s in eight rounds (25,755 violations after the
first, none after the last), as in :doc:`top-route-1`. On the extracted
wires setup lost 22 ps against the global route, a third less than before,
and 32 pins were over the slew limit, against 452.

The repair stage (``flow/dsv_top/eco.tcl``) buffered 46 nets for slew
(37 buffers), resized nine cells for setup and added one hold buffer on the
routes estimated by an incremental global route. It then took the wires off
all 49,730 signal nets, kept their global routes, and routed them again in
detail: 25,313 violations after the first round and none after the seventh,
in 3,071 s, so the route converged as a fresh one does. With only the touched
nets unwired, the same stage on the first top had stood at 938,972 after 30%
of its first round.

The threshold-voltage stage (``flow/dsv_top/vt.tcl``) then swapped the LVT
cells left on the failing paths, and the drivers of pins over the slew
limit, for their SLVT twins, whose outline and pins are the same, so no wire
moved. It stopped after five swaps, when the worst path held SLVT cells
only.

.. code-block:: text

   stage          setup SS (WNS, TNS)   hold SS   hold FF   pins over slew   cells
   global route   -6.8, -16.8 ps        +22.9     +8.5      18               49,122
   route          -29.0, -50.0 ps       +22.1     +5.0      32               49,122
   eco            -10.7, -14.1 ps       +22.8     +5.8       2               49,160
   vt             -4.4, -4.4 ps         +22.8     +5.8       1               49,160

One endpoint still misses setup, the halo read-modify-write from set A's halo
SRAM into set B's (``rd_out[33]`` to ``wd_in[41]``), and one pin is over the
slew limit (``defl_out[144]$_DFF_P_/D``, 335 ps). On the worst path every
cell is SLVT. The launching SRAM's clock arrives at 465.5 ps and the
capturing SRAM's at 388.1 ps (late and early, with 5% OCV and 24.8 ps of
reconvergence credit), and the last net into ``wd_in[41]`` adds 69.6 ps on a
157 ps slew. The halo read-modify-write runs both ways between the sets, so
only a tree that clocks both halo SRAMs at the same time, or a shorter last
net, takes the rest; either needs the tree and the route again.

Sign-off
--------

A full ``signoff run signoff/dsv_top.toml -j 8 --record`` on the threshold-
voltage stage's database was stopped after 995 s, before drc, because hold
now passed and its pending row had to go (the command fails a pending row
under which nothing fails). Its results up to then:

.. code-block:: text

   PASS  lock, rebuilt, size, bench, structure, design, coverage, crossings,
         placement, gatesim (18 of 18), grid, lvs, power, parasitics, corners, ir
   OPEN  equiv        5 of 6 items passed (the 16 tile scan_in pins, tool row)
   OPEN  rtl          4 of 6 items passed
   OPEN  mutants      1 of 2 items passed (25 of 30, as before)
   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst defl_out[144]$_DFF_P_/D 0.3212 ns (at most 0.32)
   FAIL  slack        53 of 55 items passed
         fail pending/hold/*/FF: nothing fails under the pending row dsv_top:slack:hold/*/FF: remove the row
         fail setup/func/SS: -0.00439 ns ... rd_out[33] to ... wd_in[41]; 1 of 15612 endpoints miss

The rtl check no longer reports any register as different, and the 64 halo
write-data pins are matched. It still lists 48 registers as undecided (bit
10 of every row of ``prepared_row_dose`` and ``engine_row_dose``), which it
counts as an error while the 16 tile ``scan_in`` pins differ elsewhere.
The equiv tool row was tried again under signoff 1.6d with the pattern
``g_tile*.u_tile/scan_in*``, which is refused with "matches no port of the
final netlist".

DRC was run on its own (``--only drc``, a scratch configuration on the
routed database before the repair stage, streamed by ``stream.py``): PASS in
2,759 s on 228 windows, with neither grid class left. The repair stage
changes signal wires only, and the full run below judges the final GDS.

The full run with the corrected pending list (``-j 12 --record``, 2,098 s,
with CI beside it) ended in SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 25 passed; open: mutants, equiv, rtl, slack, electrical
   PASS  drc          3 of 3 items passed, 1736 s (228 of 1,140 windows)
   PASS  ir           drop/VDD 0.89571 % (at most 2), drop/VSS 0.93771 % (at most 2)
   OPEN  slack        53 of 54 items passed: setup/func/SS -0.00439 ns, 1 of 15612 endpoints
   OPEN  electrical   16 of 19 items passed: 1 pin over slew, 0.3212 ns
   figures: power_mw=112.603 setup_slack_ns=-0.00439 hold_slack_ns=0.004728 wire_length_um=702288

Routing, LVS, grid, gatesim, power, macros, clocks, sdc and the rest passed.
The static drop rose from 0.74% and 0.79% to 0.90% and 0.94% with six cut
rows in each tile stack, within the top's 2.0%. Figures on the SRAMs rest on
their typical views and stated power, so they are estimates. The top's row
of runs/signoff.csv is from this run.

Own checks
----------

``make check-cells-final``: tile 30,589 cells (11.8% SLVT), top 49,160
(15.8% SLVT), whole design 49,160 + 8 x 30,589 = 293,872 placed cells
against about 234,000 (+25.6%, a listed miss). The top itself is now 17.0%
over the plan's 42,000 and outside its 15% band (it was 47,810, +13.8%),
from the repair margins at global route.

The hand-off views were first written as if the database were placed, since
``views.tcl`` treated only the stages ``final`` and ``eco`` as routed; it now
takes ``vt`` as routed too, and the views were written again.

``make check-flat-timing`` on the views written again (both final netlists,
each tile's SPEF by its instance path, six sessions), PASS:

.. code-block:: text

   session     setup WNS   setup TNS  hold WNS    hold TNS      skew  skew class
   func_SS          -4.4        -4.4       5.1         0.0      53.1  top to tile
   func_FF             -           -       1.2         0.0     -32.3  top to SRAM
   capture_SS     4549.5         0.0       5.1         0.0      53.1  top to tile
   capture_FF          -           -       1.2         0.0     -32.3  top to SRAM
   shift_SS       4555.1         0.0      12.5         0.0      53.1  top to tile
   shift_FF            -           -       3.8         0.0     -32.3  top to SRAM
   distribution into the tiles: setup +260.6 ps (columns), +48.8 ps (configuration); hold +9.8 ps at FF (flags)
   through bus: in +181.5, between +349.0, out +153.4 ps setup; hold +17.0 ps at FF at worst
   clock at SS: top registers 400.9 ps mean, SRAMs 420.3 ps, tiles' registers 377.9 to 394.8 ps mean

Skew between registers that share a path is 53.1 ps at SS and 32.3 ps at FF
against 100 ps. Hold at FF is 1.2 ps flat against +5.8 ps at the top alone,
the margin that flat timing takes from paths into and inside the tiles.

``make check-scan`` on the new top netlist: PASS, 16 chains of 1,819 and
1,820 flops (402 or 403 top flops and 1,417 tile flops each), 29,107 scan
flops, 6,435 of them in the top. The self-test was not run again on this
netlist.
