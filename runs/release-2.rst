Release build 2
===============

``make signoff`` from a clean clone, with an empty ``HOME`` and no other
environment than ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``THREADS=8`` and
``TMPDIR``. It came through: both levels were built from the RTL to GDS and
views, both were signed off, and every check ran. Figures at the top rest
on the tile's views and the SRAMs' typical views, so they are estimates.

The run went in two parts in one build folder. The clone was made at commit
64a4ca4 and ``make signoff`` started there. While it ran, the hold stage of
:doc:`top-closure-6` was committed (aeae8e7, then 7e73e36). When the first
part's top build had passed (its ``build-top`` step), that ``make signoff``
was stopped before its top sign-off, the clone was brought to 7e73e36 with
``git pull``, and ``make signoff`` was started again in the same folder. It
found every stage up to the slew fix up to date by the sha256 of their
inputs, wrote the tile's views again (``flow/common/views.tcl`` had
changed), and ran the hold stage, the GDS, the views, both sign-off runs
and every check.

Both parts shared the machine with other runs: the sign-off, flat timing and
checks of :doc:`top-closure-6` and one CI run, beside the first part's global
route, detailed route and ECO route. Their times are therefore longer than
the machine's own would be.

Time
----

From ``build/signoff/summary.txt`` of each part and the stage reports:

.. code-block:: text

   part 1, commit 64a4ca4                      4 h 58 min to the stop
   build-tile             PASS    1080 s
   signoff-tile           PASS     849 s  SIGNOFF PASS dsv_tile: 26 passed (beside build-top)
   build-top              PASS   16757 s
     synth 48 s, floorplan 6 s, grid 117 s, place 392 s, clock 228 s,
     global route 3,263 s, route 4,035 s, eco 3,884 s (detailed route 3,786 s),
     vt 72 s, fix 4,369 s (DRT-1231, every net routed again, 4,267 s),
     GDS and views about 7 min

   part 2, commit 7e73e36
   build-tile             PASS      90 s  (the tile's views written again)
   build-top              PASS     400 s  (hold stage, GDS, views)
   signoff-tile           PASS     846 s  SIGNOFF PASS dsv_tile: 26 passed (beside build-top)
   signoff-top            PASS    2201 s  SIGNOFF OPEN dsv_top: 29 passed; open: mutants
   check-routed           PASS      25 s
   check-cells            PASS      13 s
   check-fourstate        PASS       3 s
   check-scan             PASS     221 s
   check-scan-selftest    PASS     244 s
   check-flat-timing      PASS     205 s
   total                          3848 s, 0 failed   (1 h 04 min, 16.7 GB peak resident)

   both parts                     21,714 s, 6 h 02 min

``summary.txt`` of the second part lists the ``signoff-tile`` and
``check-fourstate`` lines twice; the cause was not looked into.

Results
-------

.. code-block:: text

   dsv_tile  SIGNOFF PASS, 26 passed (lock not applicable in the clone)
   dsv_top   SIGNOFF OPEN, 29 passed; open: mutants, 25 of 30 (83.3%), 3 set aside
             setup_slack_ns=0.004797 hold_slack_ns=0.004074 power_mw=112.32
   flat      setup +4.8 ps at SS, hold +4.1 ps at FF and +15.8 ps at SS, skew 51.9 ps,
             no miss, 0 pins over slew or capacitance
   cells     tile 30,623, top 49,727 (+18.4%, missed), whole 294,711 (+25.9%, missed);
             SLVT tile 11.7%, top 16.1%
   scan      16 chains pass; the self-test with chain 5 cut fails chain 5 alone

The lock check had nothing to compare in the clone, whose folder has no
specification lock beside it, as in CI; in the project's own checkout it
passed in :doc:`top-closure-6`.

Same results as the build folder on record
------------------------------------------

Every database of the clean build was compared by sha256 with the build
folder of :doc:`top-closure-4` and :doc:`top-closure-6`, which had been
built stage by stage over several sessions:

.. code-block:: text

   tile   floorplan, place, clock, grt, droute, final .odb; views .lib (SS, TT, FF), .lef, .v, .gds   same
   top    synth.v; floorplan, pdn, place, clock, routed, droute, final, vt, fix, hold .odb;
          fix.def; final.gds                                                                  same
   top    groute.odb                                                                          differs

The global route stage's database differs, but the detailed route read from
it came out the same byte for byte, and so did every later stage.
