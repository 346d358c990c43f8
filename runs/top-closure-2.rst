Top closure 2
=============

Both levels built again from the RTL at commit 8ed236c, in an empty build
folder, at eight threads, with three flow changes made for the faults that
:doc:`release-1` found:

- ``optimize_mirroring`` is no longer run (the tile's and the top's
  placement and clock stages), since its choice between two equal flips
  fell differently from run to run (commit 0ded540).
- The top's clock stage clocks each SRAM near the registers' mean arrival
  instead of hanging it on the nearest leaf whatever its latency (commit
  d7557cb).
- The top's slew fix stage routes every net again along its global route
  when its incremental detailed route stops with DRT-1231, instead of
  stopping (commit 8ed236c).

Figures at the top rest on the tile's views and the SRAMs' typical views,
so they are estimates.

Repeatability
-------------

A second clean clone of 8ed236c was built beside this one (``make
top-clock THREADS=8``, its own build folder). Its tile ``place.odb``,
``clock.odb``, ``final.odb``, ``final.def`` and Liberty view, and the top's
``synth.v``, ``place.odb`` and ``clock.odb``, were the same byte for byte as
this build's; the stage reports differed only in their wall times. Global
route and the stages after it were not compared.

Tile
----

``make tile THREADS=8``: 30,623 cells routed, 58.3% utilization, 11.7%
SLVT, no router violation, detailed route 775 s, 882 s for the route stage.
Setup +16.5 ps and hold +9.3 ps at FF on the extracted routes; insertion at
SS 260.4 ps mean, 43.9 ps spread.

``signoff run signoff/dsv_tile.toml -j 6``: SIGNOFF PASS, 27 passed
(setup +15.8 ps, hold +9.3 ps, power 5.85 mW, cell area 3,939.1 um2). A
first run, started before the tile's GDS had been streamed, ended in
SIGNOFF FAIL with drc and lvs in ERROR (``files.gds: there is no file
build/dsv_tile/final.gds``); the counted run came after ``make tile``.

Against the build on record (tile-route-2: setup +25.4 ps, hold +11.7 ps),
the tile without the mirroring step has 9.6 ps less setup slack and 2.4 ps
less hold slack, and still passes.

SRAM clocks
-----------

Hung on the nearest leaf, a twin of that leaf's driver beside each SRAM
clocked it 10 to 34 ps after the registers' mean at SS (435 to 459 ps
against 425 ps): the twin drives the SRAM's 25 fF clock pin from the leaf
net's slow edge. A first trial that chose the leaf by its driver's arrival
came out 21 to 43 ps late, for the same reason. The clock stage now moves
each twin's input to the tree net, of any level, within 40 um of the
nearest, whose arrival plus the twin's measured delay comes nearest the
mean, in three rounds, and keeps for each SRAM the net on which it was
measured nearest (the twin's delay follows its input edge, so a round can
overshoot):

.. code-block:: text

   SRAM clock pin                              SS before repair (registers' mean 425.1 ps)
   g_set[0].u_code.g_256x64.u_macro/clk        429.6 ps
   g_set[0].u_halo.g_256x128.u_macro/clk       426.8 ps
   g_set[0].u_stripe.g_256x256.u_macro/clk     434.7 ps
   g_set[1].u_code.g_256x64.u_macro/clk        419.3 ps
   g_set[1].u_halo.g_256x128.u_macro/clk       439.2 ps
   g_set[1].u_stripe.g_256x256.u_macro/clk     433.0 ps

After the stage's repair: setup -11.2 ps (the input port ``report_ready``
into ``u_reader.committed[5]``, whose capture register is clocked 30 ps
before the mean), hold +22.0 ps at SS and +9.9 ps at FF. The register
tree's spread at SS is 96.7 ps (68.0 ps on record).

A probe in the second clone, not in the flow: the two halo SRAMs' twins on
one shared tree net (``clknet_5_12_0``, within 40 um plus half their 151 um
span), so that their common clock path counts in reconvergence pessimism.
The halo SRAMs then came at 432.8 and 448.2 ps, 15 ps apart from the
branches' wire. Its global route went -25.7 ps, +2.4 ps repaired on the
old routes, -24.8 ps routed again and -30.0 ps after the second round,
against this build's -26.9 ps, on the same path family. It was not taken into the flow.

Global route
------------

.. code-block:: text

   after global route            setup -24.0 ps, hold +17.9 ps SS, +4.6 ps FF
   repaired, on the old routes   -18.9 ps
   routed again                  -17.6 ps, 22 pins over slew
   second repair, routed again   -26.9 ps, hold +21.2 ps SS, +11.4 ps FF, 18 pins over slew
   wall time            2,193 s (global route 603 s)

The worst paths are the halo read-modify-write from set B's halo SRAM into
set A's (``rd_out[16]`` to ``wd_in[29]``): a carry chain from one read bit
through MAJ cells into several write bits, 151 um across the band each way.
The record's build had -6.8 ps here.

Detailed route, ECO and threshold-voltage stages
------------------------------------------------

.. code-block:: text

   stage   setup SS   TNS        hold SS   hold FF   slew pins   wall time
   route   -35.7 ps   -2028.6    +17.1     +2.6      35          3,799 s (detail route 3,695 s)
   eco     -7.2 ps    -13.2      +19.2     +7.0      4           3,647 s (every net routed again, 3,551 s)
   vt      -7.2 ps    -7.2       +19.2     +7.0      4           5 swaps to SLVT
   (on record, top-route-2 and top-closure-1: -29.0, -10.7, +3.1 ps)

The routed top missed on many paths (TNS -2,028.6 ps): the flag reducer's
``column_valid`` into the report FIFO's memory through BUFx2 stages with
150 ps edges, the buffer controller's ``write_set`` into the keep
registers, and the halo read-modify-write, each with its capture register
on an early leaf (365 ps against a mean of 402 ps). Both routers report no
violation. The ECO's repair on the extracted wires took all but one
endpoint back. The vt stage tried set B's halo SRAM clock buffer in SLVT
(read paths -4.0 to +4.2 ps, write paths 12.1 to 4.8 ps, kept) and four
cells on the failing paths.

The one endpoint left is the input port ``report_ready`` into
``u_reader.committed[5]``: 375 ps of external delay from the registers'
mean arrival (431.0 ps at SS, late), 19 cells, every one SLVT, and a
capture register clocked at 373.9 ps, 57 ps before that mean. The register
tree's spread (96.5 ps at SS after the ECO, 68.0 ps on record) is what
costs this path; the cells on it have no faster variant.

Slew fix stage
--------------

The stage found four pins over the slew limit at SS on ``vt.odb`` and
stopped at the first output pin among them (``_40168_/Y``): it buffered
input pins only. The stage now leaves an output pin to the buffer of an
over-limit input on the same net (here ``col_window[88]$_DFF_P_/D``), or
else puts one buffer halfway between the driver and its loads' centre
(commit dbbccc3). Run again:

.. code-block:: text

   buffers put in, BUFx4f_ASAP7_75t_L
     col_window[88]$_DFF_P_/D   slew_fix_0 on _00112_, halfway from _40168_/Y
     place11263/A               slew_fix_1 on net15356, halfway from wire15356/Y
     place11225/A               slew_fix_2 on net11226, halfway from place11226/Y
     _40168_/Y                  driver of _00112_, left to the buffer of its over-limit input
   detail route  changed nets' route stopped with DRT-1231; wires taken off
                 49,201 nets and every net routed again (3,742 s)
   router violations 0
   after, extracted again
   setup SS      WNS   -7.6 ps, TNS -7.6 ps
   hold SS       WNS   19.5 ps;  hold FF  WNS  6.7 ps
   limits        1 pin over slew (wire15538/A, 322.6 ps), 0 over capacitance
   cells         48,492

The incremental detailed route stopped with DRT-1231 again, as in
:doc:`release-1`, and the stage's new answer routed every net again along
its global route with no router violation. That route moved one other net
over the limit: ``wire15538/A`` at 322.6 ps, 2.6 ps over.

Sign-off
--------

``signoff run signoff/dsv_top.toml -j 12 --record`` on ``fix.odb`` and
``final.gds``, 34 minutes (03:13 to 03:47), beside the project's checks:

.. code-block:: text

   SIGNOFF FAIL dsv_top (not signed off): 25 passed; failed: slack, electrical;
     open: mutants, equiv, rtl; not applicable: frozen, antenna, faults, record
   FAIL  slack        53 of 54: setup/func/SS -0.007289 ns, report_ready to
                      u_reader.committed[5]$_SDFF_PP0_/D, 1 of 15612 endpoints;
                      hold 0.006676 ns at FF, 0.019668 ns at SS
   FAIL  electrical   16 of 19: slew/func, capture and shift at SS, wire15538/A 0.3226 ns
   OPEN  equiv        5 of 6 (the 16 tile scan_in pins, tool row)
   OPEN  rtl          4 of 6 (the same pins; 48 undecided registers)
   OPEN  mutants      25 of 30 caught (83.3%), the same five survivors, 3 set aside
   PASS  ir           drop/VDD 0.89343 %, drop/VSS 0.93514 % (at most 2)
   PASS  drc          3 of 3 (228 of 1,140 windows); lvs 7 of 7; power 112 mW
   PASS  lock, rebuilt, size, design, bench, structure, coverage, crossings,
         gatesim, placement, grid, parasitics, corners, exceptions, clocks,
         constrained, sdc, macros, routing, levels, goals
   figures: setup_slack_ns=-0.007289 hold_slack_ns=0.006676 power_mw=112
            wire_length_um=6.9729e+05 cell_area_um2=6497.2

The rows for the setup and slew misses were written to ``signoff/pending``
at about 03:20, after the run had started, and the run judged both as
failures. ``signoff run --only slack,electrical -j 4`` afterwards, with the
rows in place, ended with both OPEN (setup -0.007289 ns, hold 0.006676 ns).
A second full run with the rows in place, ``signoff run
signoff/dsv_top.toml -j 11 --record`` (39 minutes, 03:49 to 04:28, beside a
CI run), ended in:

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 25 passed; open: mutants, equiv, rtl,
     slack, electrical; not applicable: frozen, antenna, faults, record

with the same figures as the first. The top's rows of runs/signoff.csv are
from these runs (both wrote the same values).

Own checks
----------

``make THREADS=8 check-routed check-cells-final check-fourstate check-scan
check-flat-timing``, beside the sign-off run, all passed as scripts:

.. code-block:: text

   check-routed   8 passed: tile utilization 58.3% (band 53 to 63%), 230 pins north, 2 chains of 1,417
   check-cells    tile 30,623 (11.7% SLVT, +13.4%), top 48,492 (16.0% SLVT, +15.5%, MISS),
                  whole 293,476 (+25.4%, MISS)
   fourstate      FOURSTATE PASS, no control output unknown in 1,500 cycles after reset
   check-scan     16 chains of 1,819 and 1,820 flops shift clean, 29,107 scan flops
   flat timing    func SS setup +3.2 ps, hold +4.2 ps; FF hold +3.1 ps;
                  skew 49.8 ps at SS, 29.4 ps at FF (top to tile), 186 s
   clock at SS    top registers 364.3 to 434.4 ps (mean 402.4), SRAMs 392.1 to 412.3 ps,
                  tiles' registers 371.4 to 388.2 ps mean

Flat timing passes setup where sign-off at the top alone misses by 7.3 ps,
on the same netlist and wires: there the port budgets count from the mean
arrival of every register, the tiles' ones included, which comes earlier
than the top's own. ``check-scan-selftest`` was not run on this build.

What is open
------------

- Setup at SS, -7.3 ps on ``report_ready``, whose capture register sits
  on an early leaf of a tree with 96.5 ps of spread (70.1 ps flat). The
  one build that met setup (+1.0 ps, top-closure-1) did not repeat; the
  clean rebuild of release-1 and this build missed it.
- One slew pin, 2.6 ps over, after the slew fix stage's full route.
- The cell counts (top +15.5%, whole +25.4%), the equiv and rtl tool row,
  and the top's mutants, as before.
