Top closure 9
=============

Both levels built again for three repairs after release 1.1, and both signed
off: the target stream no longer waits behind an open segment (RTL, commit
5905c1a), ``rst_n`` is timed as a synchronous input in ``capture`` and
``shift`` (commit 5832754), and ``make check-flat-timing`` fails on negative
slack (same commit). ``make signoff`` ran in a clean clone of commit 17e728e
with CI's environment (``env -i``, the system ``PATH``, an empty ``HOME``,
``FLOW_HOME``, ``PYTHON_EXE``, ``THREADS=8``, ``TMPDIR``). Figures at the top
rest on the tile's views and the SRAMs' typical views, so they are
estimates.

The tile's inputs are those of release 1.1. Its build folder was built in
the project's checkout at 4fe6340 with ``THREADS=8`` (the same tile inputs)
and copied into the clone; ``make`` found every tile stage's input hash
unchanged and ran none of them. The top was built from an empty folder.

Beside the build ran: the tile's sign-off (as ``make signoff`` runs it), a
``signoff run --early`` of the top's synthesized netlist, CI on a clean
clone of 9e22545 (776 s, during the slew fix stage), and, beside the top's
sign-off in ``make signoff``, a second sign-off of the top with
``--record`` and 6 jobs (see Sign-off). The stage times below are therefore
longer than in :doc:`release-5`, where nothing else ran. ``make handoff`` was
started after ``make signoff`` and stopped unfinished, for the session's
time; its files are not part of this record.

Time
----

From ``build/signoff/summary.txt`` and the stage reports:

.. code-block:: text

   build-tile             PASS       0 s  (copied, see above)
   signoff-tile           PASS     999 s  SIGNOFF PASS dsv_tile: 27 passed (beside build-top)
   build-top              PASS   14356 s
     synth 72 s, floorplan 8 s, grid 145 s, place 525 s, clock 187 s,
     global route 2,835 s, route 4,598 s (0 violations), eco 2,781 s
     (149 nets touched, 35 nets' wires taken off, incremental route to
     0 violations), vt 89 s (6 cells to SLVT), fix 2,596 s (8 pins over the
     slew limit on one net, 8 buffers, 42 nets routed again), hold 158 s
     (16 cells to RVT), GDS and views about 5 min
   signoff-top            FAIL    3049 s  SIGNOFF FAIL dsv_top: 28 passed; failed: record; open: mutants
   check-routed           PASS      39 s
   check-cells            PASS      22 s
   check-fourstate        PASS       5 s
   check-scan             PASS     313 s
   check-scan-selftest    PASS     338 s
   check-flat-timing      PASS     258 s
   make signoff                  18381 s, 1 failed   (5 h 6 min; largest process 31.9 GB resident)

Against :doc:`release-5` the top's build took 6,347 s longer: global route
1,125 s, route 1,352 s, eco 892 s, and the slew fix 2,535 s, since this
layout had 8 pins over the slew limit where release 1.1 had none.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.1 (:doc:`release-5`)
     - This run
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed (the same tile)
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed; mutants 24 of 30
     - SIGNOFF OPEN with ``--record``, 28 passed; mutants 25 of 30 (SIGNOFF FAIL in ``make signoff`` on the record check alone besides, see below)
   * - Top setup and hold
     - +4.5 ps, +7.6 ps at FF
     - +2.7 ps, +3.8 ps at FF, every mode and corner (54 of 54 slack items)
   * - Top power at the workload
     - 111.657 mW
     - 111.899 mW
   * - Top final cells, SLVT share
     - 48,266, 16.0%
     - 48,471, 16.0%
   * - Top IR drop
     - 0.89% VDD, 0.93% VSS
     - 0.89% VDD, 0.93% VSS
   * - Top wire length
     - 675,932 um
     - 683,370 um
   * - Whole design final cells
     - 283,250 (+21.0% over 234,000)
     - 283,455 (+21.1%)
   * - Hold buffers on scan inputs
     - 821 (tile 91, top 93)
     - 822 (tile 91, top 94)
   * - Scan
     - 16 chains, 29,107 flops; self-test fails chain 5 alone
     - 16 chains, 29,114 flops (6,442 in the top); self-test fails chain 5 alone
   * - Flat timing
     - setup +4.5 ps, hold +2.2 ps at FF and +7.1 ps at SS, skew 62.1 and 36.5 ps
     - setup +2.7 ps, hold +2.1 ps at FF and +11.3 ps at SS, skew 58.6 and 37.4 ps (PASS, judged on slack)

The bench's new run ``order`` passed in sign-off on the RTL and in the
gate-level simulation of both netlists (gatesim 20 of 20), and the
throughput stays 256 cycles a segment.

Sign-off
--------

The top's run in ``make signoff`` failed the record check on two figures
alone, both moved by the reset constraints: ``max_delays_ns`` 0.941 against
10.941 recorded (the one-period bound on ``rst_n`` is now in ``func`` alone,
where it was in the scan modes' 10 ns period too), and
``excepted_endpoints`` 4 against 5,016 (the hold false path on ``rst_n`` is
gone from ``capture`` and ``shift``). Every other recorded figure was within
its 2%. The second run, with ``--record`` on the same build, renewed
``runs/signoff.csv`` and ended in SIGNOFF OPEN, 28 passed, with the mutants alone open (the record check, which writes the file, is not counted). In both runs the slack check
passed its 54 items, ``rst_n``'s setup and hold in ``capture`` and
``shift`` at SS and FF among them, and the crossings check passed with
``rst_n`` listed as asynchronous in ``func`` alone.

The top's mutant check caught 25 of 30 in ``make signoff``'s run (mutants
1, 13 and 23 set aside, 8, 9, 11, 18 and 19 surviving, as in
:doc:`top-closure-8`) and 25 in the recorded run. The RTL change
touches none of the mutated signals.

``make check-cells-final`` lists the top as a miss for the first time:
48,471 final cells, +15.4% over the plan's 42,000, 171 over the band's
48,300 (the fix stage's 8 buffers and the 16 RVT swaps aside, the 205 cells
over release 1.1 come from the eco and route stages' repair). The check
lists it and does not fail on it, as for the whole design (283,455, +21.1%
over 234,000). The top's final-cell goal in ``signoff/dsv_top.toml``
(at most 49,726) passed.

Flat timing
-----------

``make check-flat-timing`` now fails on a negative setup WNS at SS, a
negative hold WNS at SS or FF, and a negative worst slack on the tile ports or
the through bus. It passed in every mode at both corners:

.. code-block:: text

   session     setup WNS   setup TNS  hold WNS    hold TNS      skew  skew class        time  verdict
   func_SS           2.7         0.0      11.3         0.0      58.6  top to tile       254s  PASS
   func_FF             -           -       2.1         0.0      37.4  top to tile       224s  PASS
   capture_SS     4088.5         0.0      11.3         0.0      58.6  top to tile       235s  PASS
   capture_FF          -           -       2.1         0.0      37.4  top to tile       204s  PASS
   shift_SS       4072.7         0.0      22.5         0.0      58.6  top to tile       235s  PASS
   shift_FF            -           -       3.8         0.0      37.4  top to tile       223s  PASS

The worst tile-port slack is the flag pins' hold at FF, +8.7 ps, and the
through bus's, its input stage's hold at FF, +11.8 ps (+18.6 ps in
``shift``). Flat hold at FF is +2.1 ps, against +2.2 ps in release 1.1; the
hold stage's input margin (13 ps at FF) was not derived again.

Bad input
~~~~~~~~~

``scripts/flat_timing.sh`` with
``FLAT_EXTRA_SDC=tests/cases/flat_timing/hold_uncertainty.sdc`` (hold
uncertainty 60 ps), ``FLAT_MODES=func`` and ``FLAT_CORNERS=FF`` on this
build:

.. code-block:: text

   FAIL flat_timing
     func_FF: hold WNS -49.9 ps, TNS -1191455.0 ps, 50705 violating endpoints
     func_FF: bus_in_hold worst slack -40.2 ps
     func_FF: port_cfg_hold worst slack -0.6 ps
     func_FF: port_col_hold worst slack -11.6 ps
     func_FF: port_flag_hold worst slack -43.3 ps
   flat_timing: wrote /var/cache/asity-dsv/flatbad/summary.txt
   exit 1

The session ended with status 2 and the script with exit 1.
