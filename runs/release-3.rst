Release build 3
===============

``make signoff`` from a clean clone of commit f6c1c52, in one piece, with
an empty ``HOME`` and no other environment than ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE``, ``THREADS=8`` and ``TMPDIR``. It came through: both levels
were built from the RTL to GDS and views, both were signed off, and every
check ran. Figures at the top rest on the tile's views and the SRAMs'
typical views, so they are estimates.

The clone was made at f6c1c52 and ``make signoff`` ran there from an empty
build folder to its end. The commits after it change nothing that
``make signoff`` runs: they add the cell growth report (a script and a
Makefile target of its own) and documents. Beside it ran, in its first half hour, the tile's stages at one thread in
the project's checkout (below), then one CI run of about ten minutes
during the top's global route, and read-only probes of the build folder on
record; nothing else ran beside its detailed routes or the top's
sign-off.

Time
----

From ``build/signoff/summary.txt`` and the stage reports:

.. code-block:: text

   build-tile             PASS    1066 s
   signoff-tile           PASS     767 s  SIGNOFF PASS dsv_tile: 26 passed (beside build-top)
   build-top              PASS   14375 s
     synth 48 s, floorplan 6 s, grid 101 s, place 363 s, clock 194 s,
     global route 2,673 s, route 3,723 s, eco 3,529 s, vt 66 s,
     fix 3,330 s (DRT-1231, every net routed again), hold 93 s,
     GDS and views about 4 min
   signoff-top            PASS    1809 s  SIGNOFF OPEN dsv_top: 29 passed; open: mutants
   check-routed           PASS      25 s
   check-cells            PASS      13 s
   check-fourstate        PASS       3 s
   check-scan             PASS     235 s
   check-scan-selftest    PASS     256 s
   check-flat-timing      PASS     239 s
   total                         18021 s, 0 failed   (5 h 0 min; largest process 28.3 GB resident, by /usr/bin/time)

Results
-------

.. code-block:: text

   dsv_tile  SIGNOFF PASS, 26 passed (lock not applicable in the clone)
             setup_slack_ns=0.015763 hold_slack_ns=0.009333 power_mw=5.8487
   dsv_top   SIGNOFF OPEN, 29 passed; open: mutants, 25 of 30 (83.3%), 3 set aside (1, 13, 23),
             survivors 8, 9, 11, 18, 19
             setup_slack_ns=0.004797 hold_slack_ns=0.004074 power_mw=112.32
   flat      setup +4.8 ps at SS, hold +4.1 ps at FF and +15.8 ps at SS, skew 51.9 ps,
             every session passed
   cells     tile 30,623, top 49,727 (+18.4%, missed), whole 294,711 (+25.9%, missed);
             SLVT tile 11.7%, top 16.1%
   scan      16 chains, 29,107 scan flops, pass; the self-test with chain 5 cut fails chain 5 alone
   routed    tile utilization 58.3%, no supply pin off VDD and VSS; four-state pass

Every figure is the one of :doc:`top-closure-6`, and the mutant check's
verdicts are those of its run (mutant 23 set aside again).

``make report-cell-growth``, run on this build's two final databases
(scripts/cell_growth.tcl from commit 5ee3a10), gives the same counts as on
the build folder on record:

.. code-block:: text

   level      synthesized  lockups   hold  tree  repair  ports   total   hold on SI alone
   dsv_tile        27,132        0  1,992   731     540    228  30,623   1,340 in 1,108 chains
   dsv_top         37,792       16  3,256 1,525   6,409    729  49,727   1,327 in   860 chains

``summary.txt`` lists each step once in this run.

The lock check had nothing to compare in the clone, whose folder has no
specification lock beside it, as in CI; in the project's own checkout it
passed in :doc:`top-closure-6`.

Same results as the build folder on record
------------------------------------------

Every result of the clean build was compared by sha256 with the build
folder of :doc:`top-closure-6`:

.. code-block:: text

   tile   final.odb, final.def, final.gds; views .lib (SS, FF), .lef              same
   top    synth.v; floorplan, pdn, place, clock .odb                                same
   top    routed, final, vt, fix, hold .def; final.gds; views .lib (SS, TT, FF),
          .lef, .v, .sdc, .gds                                                      same
   top    routed, final, fix .spef and views .spef (SS, FF)                         same but the *DATE line
   top    groute, droute, routed, final, vt, fix, hold .odb                         differ

While this build ran its tile stages, ``make report-cell-growth`` started
in the project's checkout with ``THREADS=1`` (a stage input) ran the tile's synthesis, floorplan,
placement and clock stages again at one thread before it was stopped in the
detailed route. Their synth.v, place.odb and clock.odb came out the same as
the clean build's at eight threads. The tile's folder in the checkout was
then restored from the clean build's, so only the tile files listed above,
which that run had not reached, were compared with the record.

From the global route on, each stage's database differs from the one on
record in a few hundred bytes (996 in the routed, 569 in the final and the
vt, 1,110 in the fix and the hold database), while the DEF written from it
and the SPEF extracted from it are the same. The cells, wires and
parasitics are therefore the same; what differs is kept only in the
database, and what it is was not traced.
