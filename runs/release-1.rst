Release build 1
===============

``make signoff`` in a clean clone of commit 6a58948, with an empty ``HOME``
and no other environment than ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and
``THREADS=8``, with nothing else large on the machine. ``make signoff``
builds both levels from the RTL to GDS, runs ``signoff run`` on each, and
runs the project's own checks. This run did not come through. The tile was built and signed off (SIGNOFF
PASS). The top did not reproduce the databases on record: its setup at SS
was -58.6 ps after the threshold-voltage stage, against +3.1 ps on record,
and its slew fix stage then stopped in detailed routing with DRT-1231, so
the top has no GDS from this build and its sign-off run could not judge the
layout. Figures at the top rest on the tile's views and the SRAMs' typical
views, so they are estimates.

Time
----

From ``build/signoff/summary.txt`` and the stage reports:

.. code-block:: text

   build-tile             PASS     933 s
   build-top              FAIL   12207 s   (fix stage, DRT-1231)
   signoff-tile           PASS     387 s  SIGNOFF PASS dsv_tile: 26 passed
   signoff-top            FAIL   (no fix.odb: SIGNOFF FAIL, 6 passed)
   check-routed           PASS      26 s
   check-cells            stopped: it started the fix stage again

   top stages (wall time in their reports)
   synth 36 s, floorplan 5 s, grid 91 s, place 313 s, clock 111 s,
   global route 2,645 s, route 3,642 s, eco 3,585 s, vt 72 s,
   fix about 1,100 s to its stop

The run was stopped after 3 h 55 min, in ``make check-cells-final``, which
had started the failed fix stage again as a prerequisite; the scan, four-state
and flat-timing checks were not run. The top's global route, detailed route
and ECO route take four fifths of the top's stage time. A run that comes through would
add about 25 minutes of fix stage, 5 of GDS and views, 40 to 45 of top
sign-off at eight jobs and 10 to 15 of checks: about 5 hours in all.

Not repeatable: the mirroring step
----------------------------------

The tile's ``place.odb`` came out different from the one on record, although
the synthesis netlist and the floorplan were the same byte for byte. Written
out as DEF, the two placements differ in two cells only, each mirrored the
other way round:

.. code-block:: text

   _43162_ INVx1_ASAP7_75t_SL                              ( 44604 73170 ) N  against FN
   g_lane[1].u_vertical.product[107]$_DFF_P_ SDFHx1_ASAP7_75t_L ( 43686 74790 ) FN against N

``flow/dsv_tile/place.tcl`` was run again from the same floorplan with a
DEF written after each step. In four runs at eight threads the DEFs after
global placement, after repair and after legalization were the same every
time, and the DEF after ``optimize_mirroring`` came out two ways, two runs
each: one is the placement on record, the other this build's. Four runs
with ``set_thread_count 1`` before ``optimize_mirroring`` gave the two
outcomes as well (three and one), and so did four runs with address-space
randomization off (``setarch -R``, three and one). The choice is therefore
not a thread race and not the environment; the installed OpenROAD (26Q2)
breaks the tie between the two orientations of these cells in no fixed
order. An earlier test that pointed at the locale was a coincidence of this,
and no change was made for it.

The other stages tested repeated: the tile's clock stage, run three times
from the same ``place.odb``, gave the same DEF before and after its
mirroring step and at its end; the top's placement, run twice from the same
``pdn.odb``, gave the same DEF after each of its steps. Routing was not
tested for repeatability.

The stage hashes are therefore no promise of identical outputs: the same
inputs can give either placement, and everything after it follows. The
mirroring step should leave the flow (all four uses: the tile's and the
top's placement and clock stages) or be made deterministic; either needs a
rebuild of both levels and a new closure, which this run left no time for.

What followed from it
---------------------

Two mirrored cells in the tile moved its routed result a little (30,596
cells against 30,589; hold at FF +12.6 ps against +12.7 ps; insertion at SS
268.3 ps against 267.4 ps mean). The top's clock tree then came out with a
different shape: its registers' insertion spread at SS after the route was
123.9 ps against 68.0 ps on record, and the SRAM clock pins hung on other
leaves (``clknet_6_12`` for set A's halo SRAM, against ``clknet_6_15``).

.. code-block:: text

   stage         this build             on record (top-route-2, top-closure-1)
   groute        -19.7 ps after repair  -6.8 ps
   route         -57.9 ps               -29.0 ps
   eco           -67.0 ps               -10.7 ps
   vt            -58.6 ps               +3.1 ps
   fix           stopped                +1.0 ps

The worst path is the same family as before: the halo read-modify-write
from set A's halo SRAM (``rd_out[32]``) into set B's (``wd_in[46]``). After
the ECO route it launched at 456.9 ps and was captured at 393.1 ps (CRPR
24.8 ps), 39 ps of skew against it, with 651 ps of logic and wire after the
SRAM's 239.8 ps clock-to-output. The ECO's repair estimated +5.3 ps before
it routed again, and the route gave -67.0 ps. The vt stage took set A's halo
SRAM clock buffer to SLVT (read paths -67.0 to -58.6 ps, write paths -46.3
to -53.8 ps) and two more cells.

The closure on record therefore rests on one of the two placements that the
mirroring step picks, and has no margin for the other. The SRAM clock pins
are hung on the nearest leaf of the register tree, whatever its latency; the
halo read-modify-write between the two sets turns the difference between
two such leaves into setup slack. Choosing each SRAM's leaf by its latency
(the halo pair on leaves of matched or later capture latency) is the next
step, together with a repeatable flow.

Sign-off
--------

The tile: ``signoff run signoff/dsv_tile.toml -j 8`` on this build's tile,
387 s, SIGNOFF PASS, 26 passed. Setup +24.7 ps (on record +25.4 ps), hold
+11.7 ps, power 5.87 mW, cell area 3,940.4 um2.

The top: with no ``fix.odb`` and no GDS, every layout check ended in ERROR
(``files.odb: there is no file build/dsv_top/fix.odb``) and the run in
SIGNOFF FAIL, 6 passed. Of the checks that need only the sources: design,
bench, coverage and size passed, and mutants caught 25 of 30 with the same
five survivors as in :doc:`top-closure-1`, 3 set aside.

``make check-routed`` passed on this build's tile.

The fix stage's stop
--------------------

The slew fix stage buffered one pin (``place11039/A``) and took the wires
off two nets. Its detailed route stopped about 18 minutes in, in its second
optimization iteration with 21 violations left:

.. code-block:: text

   [ERROR DRT-1231] Pin u_shot_decoder.low\[11\]\[13\]$_SDFFE_PP0P_/SI does not have access point

The pin lies at (188.1, 188.2) um, 70 um from the new buffer, on net
``_01096_``, which the stage did not touch. The stage has no answer to this:
on record the same stage routed clean with one buffer elsewhere.

A trial answer, run on this build's ``vt.odb`` in the clean clone and not
part of the flow: the stage's ``detailed_route`` inside ``catch``; on
DRT-1231 it reads the pins named in its own log, takes the wires off their
nets and routes again, at most three times. One retry, on net ``_01096_``,
let the second ``detailed_route`` of the same session run to its end (26
minutes, 27.4 GB at its peak, 3,514 s for the whole stage), but it left 21
Metal Spacing violations on M2: 18 between a clock net (``clknet_*``,
``delaynet_*_clk``, ``clk_regs``) and a supply rail, 2 between a clock net
and a signal net, 1 between ``net12362`` and VSS. The first attempt had the same 21
when it stopped; the route and ECO stages before it had none. After
extraction: setup -58.7 ps, hold +2.9 ps at FF, no pin over the slew limit.
So the retry answers the stop but the stage still needs a clean route
around the clock wires; it stays out of the flow until that is found.
