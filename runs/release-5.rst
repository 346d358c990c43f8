Release build 5: release 1.1
============================

``make signoff`` and then ``make handoff`` from a clean clone of commit
c2ad3b1, the release commit of release 1.1, from an empty build folder, with
an empty ``HOME`` and no other environment than ``PATH`` (the system
folders), ``FLOW_HOME``, ``PYTHON_EXE``, ``THREADS=8`` and ``TMPDIR``, as
CI runs. Both came through: both levels were built from the RTL to GDS and
views, both were signed off, every check ran, and the hand-off was built and
read back. Figures at the top rest on the tile's views and the SRAMs'
typical views, so they are estimates.

Release 1.1 is release 1.0 (:doc:`release-4`, commit d100c93) with the RTL,
the bench and the constraints unchanged, and these changes to the flow:

- the clock stages take each scan chain's flops in the order of the built
  clock tree, so that most shift hops run between flops of one leaf buffer
  and need no hold buffer (:doc:`scan-hold-1`);
- the power grid stage keeps the top's M9 straps inside the die, and the hold
  stage only checks that no supply shape lies outside it;
- the hold stage keeps 50 ps of setup margin on the paths into the tiles
  (35 ps in 1.0), set from the views' measured error against flat timing
  (:doc:`view-timing-1`);
- the hand-off writes an SDC for each mode and corner, each with its own
  corner's reference register and each derate once, sorted (36 files in all,
  24 in 1.0), and the ``shift`` files hold ``scan_en`` at the scan flops.

Nothing else ran on the machine during the build. After it ended, the
results were compared with the build folder of :doc:`top-closure-8` (one
process at a time), and ``make check-cells-final`` and
``make report-cell-growth`` were run in the clone.

Time
----

From ``build/signoff/summary.txt``, the stage logs' wall times and
``/usr/bin/time``:

.. code-block:: text

   build-tile             PASS     878 s  (synth 15 s, floorplan 7, place 53, clock 36, route 698, views 60)
   signoff-tile           PASS     728 s  SIGNOFF PASS dsv_tile: 27 passed (beside build-top)
   build-top              PASS    8009 s
     synth 38 s, floorplan 6 s, grid 90 s, place 374 s, clock 153 s,
     global route 1,710 s, route 3,246 s, eco 1,889 s (incremental route,
     92 nets touched, 35 nets' wires taken off, 0 violations),
     vt 67 s, fix 61 s (no pin over the slew limit, taken on unchanged),
     hold 112 s, GDS and views 263 s
   signoff-top            PASS    1948 s  SIGNOFF OPEN dsv_top: 29 passed; open: mutants
   check-routed           PASS      27 s
   check-cells            PASS      14 s
   check-fourstate        PASS       4 s
   check-scan             PASS     227 s
   check-scan-selftest    PASS     232 s
   check-flat-timing      PASS     211 s
   make signoff                  11550 s, 0 failed   (3 h 12 min 30 s; largest process 30.3 GB resident)
   make handoff                    573 s, PASS        (36 files; read-back 288 s, 18 timing sessions)
   total                         12123 s             (3 h 22 min)

Against :doc:`release-4` (14,422 s for ``make signoff``), the build took
2,872 s less, nearly all of it at the top: global route 884 s less, fix
1,825 s less (the top needs no slew fix, where 1.0 routed 34 nets again),
eco 124 s less. The tile's build took 137 s less. ``make handoff`` took
373 s more, since it writes nine SDCs a level where 1.0 wrote three, and times
each in a session of its own corner (18 sessions, against 6 in 1.0). The largest process held 30.3 GB,
against 31.9 GB.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.0 (:doc:`release-4`)
     - Release 1.1 (this run)
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - Tile setup and hold
     - +15.8 ps, +9.3 ps at FF
     - +13.2 ps, +12.1 ps at FF
   * - Tile power at the workload
     - 5.849 mW
     - 5.830 mW (clock 2.240, sequential 2.371, combinational 1.219; leakage 0.055)
   * - Tile final cells
     - 30,623
     - 29,373
   * - Tile utilization, SLVT share
     - 58.3%, 11.7%
     - 57.0%, 12.2%
   * - Tile IR drop
     - 0.16% VDD, 0.17% VSS
     - 0.16% VDD, 0.19% VSS
   * - Tile mutants
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 19 of 20 in control (by the tile's own bench alone 86.7% and 85.0%, as in 1.0)
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed; mutants 25 of 30
     - SIGNOFF OPEN, 29 passed; mutants 24 of 30
   * - Top setup and hold
     - +2.9 ps, +5.4 ps at FF
     - +4.5 ps, +7.6 ps at FF
   * - Top power at the workload
     - 112.306 mW (macros 85.0)
     - 111.657 mW (macros 84.8; the top's own clock 9.647, sequential 9.136, combinational 8.047, leakage 0.883)
   * - Top final cells, SLVT share
     - 49,727, 16.1%
     - 48,266, 16.0%
   * - Top IR drop
     - 0.89% VDD, 0.94% VSS
     - 0.89% VDD, 0.93% VSS
   * - Top wire length
     - 701,624 um
     - 675,932 um
   * - Whole design final cells
     - 294,711 (+25.9% over 234,000)
     - 283,250 (+21.0%)
   * - Hold buffers on scan inputs
     - 12,047
     - 821 (tile 91, top 93)
   * - Flat timing
     - setup +2.9 ps, hold +5.4 ps at FF and +15.2 ps at SS, skew 51.3 and 36.3 ps
     - setup +4.5 ps, hold +2.2 ps at FF and +7.1 ps at SS, skew 62.1 and 36.5 ps
   * - Scan
     - 16 chains, 29,107 flops; self-test fails chain 5 alone
     - the same
   * - Four-state, DRC, LVS, goals, record
     - pass
     - pass
   * - Hand-off
     - 24 files, read back (PASS)
     - 36 files, read back (PASS)

The targets of release 1.1 were met: hold buffers on scan inputs at most
6,000 over the whole design (821), final cells lower than 1.0's at each
level (29,373 against 30,623 and 48,266 against 49,727), power lower than
1.0's at each level (5.830 against 5.849 mW and 111.657 against 112.306 mW),
each as a goal in ``signoff/dsv_tile.toml`` and ``signoff/dsv_top.toml``,
whose goal checks passed. None of the figures that release 1.1 had to hold
got worse: tile SIGNOFF PASS, top open on the mutant row alone, flat timing met in every mode
and corner, every chain shifts and the self-test fails its cut chain alone,
outline goals, SLVT share, IR drop, DRC and LVS.

The top's mutant check caught 24 of 30 this time, with mutant 1 proved
equivalent, mutant 13 set aside, and 8, 9, 11, 18, 19 and 23 surviving. In
the recorded sign-off of :doc:`top-closure-8`, on the same netlist, it
caught 25, with 1, 13 and 23 set aside, as in :doc:`release-4`. Whether
the analysis of mutant 23 ends within its CPU limit depends on the machine's
load, as ``signoff/pending`` says; here it ran with 12 jobs after the tile's
sign-off had ended. The record check passed against
``runs/signoff.csv``, renewed from :doc:`top-closure-8`.

Flat hold at FF is 3.2 ps lower than in 1.0, on input paths into the shot
decoder (as in :doc:`top-closure-8`, whose DEFs are the same). The tiles are clocked about 8 ps earlier against the top's registers
than in 1.0, which moves the mean that the input budgets count from. It is
met; the hold stage's input margin (13 ps at FF) was not derived again.

The lock check had nothing to compare in the clone, whose folder has no
specification lock beside it, as in CI. ``signoff lock`` passed in the
project's checkout at the release commit.

Same results as top-closure-8
-----------------------------

Every result of the clean build was compared by sha256 with the build
folder of :doc:`top-closure-8`, built at the same flow in the project's
checkout:

.. code-block:: text

   tile     synth.v; floorplan, place, clock, cts, grt, droute, final .odb;
            final.def, final.gds; scan chain files; views .lib (SS, TT, FF),
            .lef, .v, .sdc, .gds                                              same
   tile     final.spef and views .spef (SS, TT, FF)                          same but the *DATE line
   top      synth.v; floorplan, pdn, place, clock, cts .odb; bump and voltage
            files; routed, final, vt, fix, hold .def; final.gds; views .lib
            (SS, TT, FF), .lef, .v, .sdc, .gds                                same
   top      routed, final, fix .spef and views .spef (SS, TT, FF)             same but the *DATE line
   top      groute (914 bytes), droute, routed (856), eco_route, final, vt,
            fix, hold (441) .odb                                             differ in place, same size
   handoff  all 36 files but the SPEFs, the 18 SDCs included                  same
   handoff  SPEF (SS, TT, FF) of both levels                                  same but the *DATE line
   handoff  manifest.tsv                                                     same but the SPEFs' sha256,
                                                                             the databases' sha256 and
                                                                             the commit

The hand-off SDCs now come out the same byte for byte from two builds, where
release 1.0's came out in another order (:doc:`release-4`). The top's
databases from the global route on differ in a few hundred bytes at the same
size, as in :doc:`release-3` and :doc:`release-4`, while every DEF, SPEF and
view written from them is the same; the global-route database is now the
same size too. What differs in the databases was not traced.

Hand-off manifest
-----------------

The table gives the manifest of the release 1.1 hand-off, copied from
``build/handoff/manifest.tsv`` of this run without its note column. File
names are relative to ``build/handoff/`` and the databases to the build
folder. The tile's files were written from ``build/dsv_tile/final.odb``
(sha256 d0fc8061c07904fc1925293453b74be3dea4075f5c26ee0fd10d332a5a23cabb)
and the top's from ``build/dsv_top/hold.odb`` (sha256
9ed1c9e7e50dcecc5ffc076b80c844b22e1f45c96e0b7119db78f7aa302155a7). Compare
SPEFs without their ``*DATE`` line; every other file compares byte for byte
with a rebuild of this commit.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 16 14

   * - File
     - Bytes
     - sha256
     - Source database
     - Commit
   * - ``dsv_tile/dsv_tile.gds``
     - 38330884
     - ``2dfcca7adff0bea40a4366bc9ae13ca34b75069ac1950b3c648568f20e5f9665``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile.lef``
     - 38108
     - ``344f78076b427ff8e66c57a751d8a046701ebf8efa107f54b6c773a75b9e24dc``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_ss.lib``
     - 143544
     - ``df5c4ceb4199ebbc320acb4b0fa99ac2148511be70a774bd895b8414167059ca``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_tt.lib``
     - 143040
     - ``dd4519bea78daffb2a4c4bd71477e76d01cb2d9e4b07ffaf4f82672f40756b72``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_ff.lib``
     - 142841
     - ``38bf7356fb370afcedb954a9b7cca00442048e7ce9960c86d44d471651cd96d5``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile.v``
     - 7318952
     - ``e362b34715307768d61ca4335e22f9a2cd9bc432908ff956fdcb44235077da9e``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_ss.spef``
     - 39107697
     - ``d670bc76f1b2876592034b505ee349a5b00a128a0540257471ad6012e287197d``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_tt.spef``
     - 39107697
     - ``439fdda798996f9bf542e631a86b309e2d241ec6ae2cb5ff92b4602c4446f575``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_ff.spef``
     - 39107697
     - ``6f97839d9157df39ef3f4ac0351384e6b83e293a22dc4a17c4587fa356da2994``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_func_ss.sdc``
     - 117836
     - ``1d206f533f58ff023f02bf49200c4e5fa312f97832547c83c113e0ae0038d94f``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_func_tt.sdc``
     - 122416
     - ``8fce17f0bf7a9425bf2aaeea0012ee1c8ee45b47bfa31ad71a46316a9e9b801a``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_func_ff.sdc``
     - 121042
     - ``5ec5bc73cbc32b4623bc6485ae066a81b7785da11b25428624a4126d65defeb8``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_capture_ss.sdc``
     - 118067
     - ``d68109988a5d832bc129c039727bb4d170e7e691602353485bbf2d1a534944a5``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_capture_tt.sdc``
     - 122647
     - ``53e1576d02b1d1cb3cb3e91d2d570e3ea2a311025fd470942faf6f3e58f12f2b``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_capture_ff.sdc``
     - 121273
     - ``c3121a3ee572438c0efdafe61d381925e37919840e00aeb0b1556a7058eeafba``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_shift_ss.sdc``
     - 325459
     - ``c842873fb48890274d6389e8cc679778e0aef393a47c354f1ef1882d03a7e760``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_shift_tt.sdc``
     - 330039
     - ``248dbd2ec33c025e9ff9c95539d28d099b10f42e6d495ad533e3a1b7fe15dad6``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_tile/dsv_tile_shift_ff.sdc``
     - 328665
     - ``4ba832c391cdbd06f3017f5d3c022004113020f5400b0a45d1524ee77e975b76``
     - ``build/dsv_tile/final.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top.gds``
     - 201074634
     - ``a4cfbbd428cdab22603c1b77a86c49858475f398920753a01e6c67c838b0a833``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top.lef``
     - 212976
     - ``cf1852f3c027e366cdbdca618469aea8ce099aee0f79d43e4ef4322bd18ccbf0``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_ss.lib``
     - 619559
     - ``43d4044787730c515b1561e213209a7d50322c6dc41136ae6a02109a613be2da``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_tt.lib``
     - 618916
     - ``bf62b9d0c329b98057f4464ec4746d2130e8185ccae26037089daa15853a4571``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_ff.lib``
     - 618403
     - ``b6f1b1ce1e8ddd56700bbaba2a64dcb69405d1c46b6254bb62f6c0e7f5a06a3a``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top.v``
     - 49340999
     - ``70bc9039104e11c8186dad2b84836167256abd5ef744da920c71ed7c45a82438``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_ss.spef``
     - 120142613
     - ``003fbfb92b486a326fd2a1e58131eb49b0b02f484525a231010be01b9a4ba7bc``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_tt.spef``
     - 120142613
     - ``c456502f67ab5aaacf32d0f9f38f86ccecda823b4f7090e56afcb97c689540ba``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_ff.spef``
     - 120142613
     - ``d93e07b922a11c6461b11a917a25562095091f45af090b35d0c70c9d4ec1e8db``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_func_ss.sdc``
     - 326317
     - ``9e80d7d049c0de1fecb02e1ecdb9fce9c706630bf73dc9e0828575717204c401``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_func_tt.sdc``
     - 327805
     - ``fb70eb7576459e16c08c44befcabf79206c7f24dbdcf15ceec2d9ff905c19dcb``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_func_ff.sdc``
     - 326317
     - ``3bbe4df1cb2fce538a6137529b0d1d803230a44ae42281e9dc1d7c260eeaeb42``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_capture_ss.sdc``
     - 326355
     - ``a6f710d615cfea26b379cbf28335f205cd1582be1cfb9e2b99d1afaf8d1bd494``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_capture_tt.sdc``
     - 327843
     - ``e6d9e3378d325252e4826b5c8e6819391366cee45f4221360aa4800d6f7a0dc3``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_capture_ff.sdc``
     - 326355
     - ``1b668c033b12b6ce80b93b169ed10a185fc4b7104fb13b814cf89bfdf3c2b4e2``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_shift_ss.sdc``
     - 817706
     - ``540d6b7ecd0d76ea10f78be2551de13c46a7008e9292080d92324946d554ba0b``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_shift_tt.sdc``
     - 819194
     - ``02db753928cb6e1eac00e51eeb7701fd611c750aa336396209db6c364b9168ee``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
   * - ``dsv_top/dsv_top_shift_ff.sdc``
     - 817706
     - ``49cb1b7343aa8dced644d48f1a38a721f7b1584ff55ca4f126234af651cbf911``
     - ``build/dsv_top/hold.odb``
     - ``c2ad3b1e7ecc829dedc672f4f2dbb243736ad025``
