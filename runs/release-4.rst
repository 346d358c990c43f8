Release build 4: release 1.0
============================

``make signoff`` and then ``make handoff`` from a clean clone of commit
d100c93, the release commit of release 1.0, from an empty build folder, with
an empty ``HOME`` and no other environment than ``PATH`` (the system
folders), ``FLOW_HOME``, ``PYTHON_EXE``, ``THREADS=8`` and ``TMPDIR``, as
CI runs. Both came through: both levels were built from the RTL to GDS and
views, both were signed off, every check ran, and the hand-off was built and
read back. It is the first build of the current flow from an empty folder:
the top of :doc:`top-closure-7` had been built from the route stage of
:doc:`release-3`. Figures at the top rest on the tile's views and the SRAMs'
typical views, so they are estimates.

Nothing else ran on the machine during the build apart from read-only
comparisons of finished files with the build folder on record (one
``sha256sum`` or ``cmp`` at a time).

Time
----

From ``build/signoff/summary.txt``, the stage reports and ``/usr/bin/time``:

.. code-block:: text

   build-tile             PASS    1015 s
   signoff-tile           PASS     740 s  SIGNOFF PASS dsv_tile: 27 passed (beside build-top)
   build-top              PASS   10936 s
     synth 37 s, floorplan 6 s, grid 90 s, place 350 s, clock 175 s,
     global route 2,594 s, route 3,329 s, eco 2,013 s (incremental route,
     37 nets' wires taken off beside the 172 changed nets, 0 violations),
     vt 68 s, fix 1,886 s (34 nets routed again, 0 violations), hold 106 s,
     GDS and views 282 s
   signoff-top            PASS    1831 s  SIGNOFF OPEN dsv_top: 29 passed; open: mutants
   check-routed           PASS      24 s
   check-cells            PASS      12 s
   check-fourstate        PASS       3 s
   check-scan             PASS     207 s
   check-scan-selftest    PASS     223 s
   check-flat-timing      PASS     171 s
   make signoff                  14422 s, 0 failed   (4 h 0 min; largest process 31.9 GB resident)
   make handoff                    200 s, PASS        (views up to date; SDCs 96 s, read-back 98 s)
   total                         14623 s             (4 h 4 min)

Against :doc:`release-3` (18,021 s), the top's build took 3,439 s less.
The repair and slew fix stages now route only their changed nets
(:doc:`eco-route-1`) and took 1,516 s and 1,444 s less than their full
routes there. The route stage, whose DEF is the same, ran 394 s faster, for
a cause that was not traced.
The largest process held 31.9 GB, against 28.3 GB there.

Results
-------

.. code-block:: text

   dsv_tile  SIGNOFF PASS, 27 passed (lock not applicable in the clone; goals now pass)
             setup_slack_ns=0.015763 hold_slack_ns=0.009333 power_mw=5.8487
             die_area_um2=7261.07 (goal at most 7,262), IR drop 0.16% VDD and 0.17% VSS,
             mutants 29 of 30 and 19 of 20 in control
   dsv_top   SIGNOFF OPEN, 29 passed; open: mutants, 25 of 30 (83.3%, at least 85%),
             3 set aside (1, 13, 23), survivors 8, 9, 11, 18, 19; control 20 of 20
             setup_slack_ns=0.002902 hold_slack_ns=0.005361 power_mw=112.306
             ir_drop_pct=0.936 wire_length_um=701,624 die_area_um2=109,063.5
             bench_segment_cycles=256; goals and the record check pass
   flat      setup +2.9 ps at SS, hold +5.4 ps at FF and +15.2 ps at SS, skew 51.3 ps
             at SS and 36.3 ps at FF, no pin over the Liberty's limits; every session passed
   cells     tile 30,623, top 49,727 (+18.4%, missed), whole 294,711 (+25.9%, missed);
             SLVT tile 11.7%, top 16.1%, whole 12.5%
   scan      16 chains, 29,107 scan flops, pass; the self-test with chain 5 cut fails chain 5 alone
   routed    tile utilization 58.3%, no supply pin off VDD and VSS, floorplan checks
             8 passed; four-state pass
   top       equiv 6 of 6, rtl 7 of 7, gatesim 18 of 18, LVS 7 of 7, DRC on 228 of
             1,140 windows, IR drop 0.89% VDD and 0.94% VSS, macro power 85.0 of 112.3 mW
   handoff   24 files of both levels and manifest.tsv, every view read back (PASS);
             every file's commit d100c93

Every figure is the one of :doc:`top-closure-7` and, for the tile, of
:doc:`release-3`, and the mutant check's verdicts are those of
top-closure-7's run. The sign-off runs of ``make signoff`` do not record:
the record check compared each figure with ``runs/signoff.csv`` and passed.

The lock check had nothing to compare in the clone, whose folder has no
specification lock beside it, as in CI; in the project's own checkout it
passed in :doc:`top-closure-7`.

Same results as the build folder on record
------------------------------------------

Every result of the clean build was compared by sha256 with the build
folder of :doc:`top-closure-7`:

.. code-block:: text

   tile     synth.v; floorplan, place, clock, grt, droute, final .odb; final.def,
            final.gds; views .lib (SS, TT, FF), .lef, .v, .sdc, .gds             same
   tile     final.spef and views .spef (SS, TT, FF)                            same but the *DATE line
   top      synth.v; floorplan, pdn, place, clock .odb; bump and voltage files  same
   top      routed, final, vt, fix, hold .def; final.gds;
            views .lib (SS, TT, FF), .lef, .v, .sdc, .gds                       same
   top      routed, final, fix .spef and views .spef (SS, TT, FF)               same but the *DATE line
   top      droute, routed (152 bytes), eco_route, final, vt (182),
            fix, hold (893) .odb                                               differ in place, same size
   top      groute.odb                                                          differs (24 bytes longer)
   handoff  both levels' GDS, LEF, netlist, Liberty (SS, TT, FF); the tile's SDCs   same
   handoff  SPEF (SS, TT, FF) of both levels                                    same but the *DATE line
   handoff  the top's SDCs (func, capture, shift)                               same lines, other order
   flat     build/checks/flat_timing/summary.txt                               same but its times and
                                                                               the SPEFs' sha256

Each top database from the detailed route on differs from the one on
record in a few hundred bytes, at the same size, while the DEF written from
it and the SPEF extracted from it are the same; :doc:`release-3` saw the same.
The global-route database differs throughout and is 24 bytes longer, and
the routed DEF built from it is the same. What differs in the databases
was not traced.

The top's hand-off SDCs hold the same lines as those on record, but the
SRAM derates (each written three times, once per corner's library) come in
another order: ``write_sdc`` orders them by the loaded library cells,
whose order varies between sessions. The manifest therefore carries other
sha256 values for these three files and for the SPEFs; compare them
without the order of their lines and without the ``*DATE`` line.

The build folder on record keeps its top from :doc:`top-closure-7`. This
run shows that ``make signoff`` from the committed files gives the same
cells, wires, parasitics, GDS and views.

Hand-off manifest
-----------------

The table gives the manifest of the release 1.0 hand-off. It was copied from
``build/handoff/manifest.tsv`` in the build folder of run release-4 (commit
d100c93), without its note column. File names are relative to
``build/handoff/`` and the databases to the build folder. The tile's files
were written from ``build/dsv_tile/final.odb`` (sha256
48099e88fb723e0618980a531dbc8de060cd69a9e752c2830fcdb5b6df5b3575) and the
top's from ``build/dsv_top/hold.odb`` (sha256
75068b85e6ce520115141301b2c355af00d40ef415d7b5df26f546bbecae1d15). Compare the
SPEFs and the top's SDCs with these values as described in
`Same results as the build folder on record`_.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 16 14

   * - File
     - Bytes
     - sha256
     - Source database
     - Commit
   * - ``dsv_tile/dsv_tile.gds``
     - 38585594
     - ``903b0d9e72ad66cc87d16f2c7a6b4261754d917d167a0edffa81e4b584b47627``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile.lef``
     - 38108
     - ``b420404b5aa72011ee4c32122365de814e2732226d1bc925e8714b0869443802``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_ss.lib``
     - 143511
     - ``4b3b7377e7c4e5adc44dede4cc6fdf5b5cb196e6ac744921b748224547375ab4``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_tt.lib``
     - 143025
     - ``14af72d9b6d6d08109265abff0f29a226c97a988b43ba32b4b1b09e24fa1d1f6``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_ff.lib``
     - 142840
     - ``04a8ba038ba13c3029cd6fabad2771d6d4d4f18f465a0a56b1635a98009e54a0``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile.v``
     - 7291576
     - ``915f2858749c750fb5f629e1506247b9569fbfc77142dfa5f9afb6c4d9ea6540``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_ss.spef``
     - 39538025
     - ``825395c243a2290c49fab634169448cb9d2002f5e2a0b35b55abb798372c2c7b``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_tt.spef``
     - 39538025
     - ``9f2b06afe54c4f51f234c0baf8245b58d74edb71baf9fd04fe490b87b250c927``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_ff.spef``
     - 39538025
     - ``0770c1488d2b76124e591fd61423e5964d73a02282487b4d67c11f58126f1a84``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_func.sdc``
     - 117836
     - ``1a009ddef95510633ab2894271ac403958b707e173a4b2f9d2b29967ef809471``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_capture.sdc``
     - 118067
     - ``edba48cccea8fb6a17d95da232a675e459275a15fb950aac96c0ab52027a7a8a``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_tile/dsv_tile_shift.sdc``
     - 113487
     - ``acd9975e833c9b27b64ccdc8b10ba18383cb5d1c761f168d073307a74fa94936``
     - ``build/dsv_tile/final.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top.gds``
     - 203505130
     - ``23741b353222796a69d940d6722b693f3e161a4d9303e665064cf90da4b51b5c``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top.lef``
     - 205923
     - ``b7d8197dea17f5ec8d643556ab5c0dff7aa5c754f03743250bb67ef02b79d2f4``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_ss.lib``
     - 619552
     - ``75b4249ad4e43e30086c746d63e7a3c17e2185b0b27e9ab0df7c75f0c64c0b61``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_tt.lib``
     - 618910
     - ``0731d08019b2232b07c67e6f91879fab9009c64df0ea083f10988f5cfdc55735``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_ff.lib``
     - 618396
     - ``a26726bb0a034efa60c6ea09f05e2f66bf7a4c5d64c3d6991d4990fa29139a16``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top.v``
     - 49302760
     - ``e8c33a9ca3e4f733227ee599952a92b025e6cab70798bb08718390ca27610354``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_ss.spef``
     - 123704374
     - ``53d50040aace2a6785659bfb741e92ba79aef55c70d3cda071040c636e03be0a``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_tt.spef``
     - 123704374
     - ``5c1ab2efe68888a16ca0267ec0efc28ed63a0b7ea3cae7e7cbd50e943cd9f54e``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_ff.spef``
     - 123704374
     - ``a5b500cf01bb3b8187aba891e42a3bc762f6e983e6674839ad587ea023efbaf4``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_func.sdc``
     - 327427
     - ``d52dc64a41c6e274bfca9cfbb3ce6d94a02411823aa6b3efa8bfc491ced8a610``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_capture.sdc``
     - 327465
     - ``1dac412a2af722f243edf575a033a1c243a549f0d6108b7b1085702f404bbccb``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
   * - ``dsv_top/dsv_top_shift.sdc``
     - 325977
     - ``73a48db3c73fcec115067975a2337771765de61071e6d8e63004992fc74900c6``
     - ``build/dsv_top/hold.odb``
     - ``d100c93608a2a24d6f73eb43914f260619426a30``
