Top closure 7
=============

The top rebuilt from its route stage with the incremental ECO route of
:doc:`eco-route-1`, with two changes to the hold stage that the new build
called for: the supply mesh is clipped to the die, and the paths into the
tiles get a setup margin for flat timing. The route stage and everything
before it, and the whole tile, are those of :doc:`release-3`, unchanged.
Figures at the top rest on the tile's views and the SRAMs' typical views, so
they are estimates.

Stages after the route
----------------------

The repair stage ran once in a scratch folder (trial 2 of
:doc:`eco-route-1`) and its outputs were taken into the build folder. ``make
THREADS=8 top`` then built the later stages, the GDS and the views.

.. code-block:: text

   stage   time      cells    setup SS   hold SS   hold FF   slew   in release-3
   eco     2,694 s   49,726   +2.8 ps    +18.5     +5.5      1      -1.2 / +3.8 at FF, 3,529 s
   vt         91 s   49,726   +2.8       +18.5     +5.5      1      +4.8 / +3.8
   fix     2,230 s   49,727   +2.9       +18.7     +5.4      0      +4.8 / +4.1, 3,330 s
   hold      120 s   49,727   +2.9       +25.2     +5.4      0      +4.8 / +4.1

The threshold-voltage stage found no setup miss to mend. It swapped one
driver to SLVT for slew and took back its trial of the SRAM clock buffer
``sram_clock_1`` (read paths 2.8 to 10.5 ps, write paths 3.7 to -3.1 ps).
The slew fix stage buffered ``place11361/A`` as before. The full route of
:doc:`release-3` had left the repair stage at -1.2 ps, and the
threshold-voltage stage had then gained 6 ps by swapping four cells. Here
the repair stage already met setup, so the top ends with 1.9 ps less setup
margin and 1.3 ps more hold margin at FF than before.

Supply mesh at the die's edge
-----------------------------

The first read-back of the hand-off views found the top's GDS larger than
its abstract: M9 and its pin shapes covered (2.2, -0.009; 371.8, 290.529) um
against the LEF's ``SIZE 375.408 BY 290.52``. pdngen runs every M9 strap,
which is also a supply pin, 9 nm past the north and south edges of the die,
and the abstract's supply pins came with them (108 rectangles at y = -0.009
and 290.529 um). A block placed against a neighbor would overlap it by that
much. Why pdngen extends the straps was not traced. The hold stage now cuts
the 93 straps and their 93 pin shapes back to the die and stops with an
error if any supply shape is left outside it. Sign-off's IR figure did not
move (0.936%), since every feed point lies inside the die.

Setup into the tiles for flat timing
------------------------------------

Flat timing of the first rebuild missed setup at SS on one endpoint:

.. code-block:: text

   func_SS setup: WNS -4.9 ps, TNS -4.9 ps, 1 endpoints
   -4.9  u_reset_sync.stage2$_DFF_P_/QN -> g_tile[6].u_tile/g_lane[0].u_compare.rst$_DFF_P_/D

With the tile's views the same path reads +20.3 ps at the tile's ``rst``
pin, 25 ps more than flat. The reset reaches tile 6 over a long top net
(164 ps of slew at the pin) into three buffers inside the tile, and the
view's setup arc does not follow that load. The hold stage now takes every
path into a tile input whose setup slack at SS with the views is under
35 ps (25 ps and 10 ps more) and swaps its LVT cells to SLVT, whose outline
and pins are the same, so no wire moves. Only that path was under the
margin. Its four buffers went to SLVT:

.. code-block:: text

   tile inputs   setup margin 35.0 ps at SS, 1 paths under it before, 4 cells to SLVT
       20.3 ps  u_reset_sync.stage2$_DFF_P_/QN -> g_tile[6].u_tile/rst
   paths into the tiles still under the margin
     none

Flat timing after the hold stage (``make check-flat-timing``, six sessions at
a time, 207 s for the slowest):

.. code-block:: text

   session     setup WNS  TNS    hold WNS  hold TNS  skew (class)
   func_SS     +2.9       0.0    +15.2     0.0       -51.3 ps (tile to top)
   func_FF     -          -      +5.4      0.0        36.3 ps (top to top)
   capture_SS  +4565.1    0.0    +15.2     0.0       -51.3 ps
   capture_FF  -          -      +5.4      0.0        36.3 ps
   shift_SS    +4559.1    0.0    +25.2     0.0       -51.3 ps
   shift_FF    -          -      +5.4      0.0        36.3 ps
   pins over the Liberty's slew or capacitance limit, flat: 0 in every session
   timing misses: none

The worst setup paths are again the halo read-modify-write between the two
SRAM sets (+2.9 ps), as with the views. The worst hold endpoint at FF is an
SRAM write pin fed from ``u_rasterizer.contribution`` (+5.4 ps).

Sign-off
--------

``signoff run signoff/dsv_top.toml -j 12 --record --out
build/signoff/dsv_top`` on ``hold.odb`` and its GDS (commit 47b470c),
32 minutes, with flat timing and the hand-off beside it:

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, faults, record
   PASS  slack        54 of 54, setup_slack_ns=0.002902 hold_slack_ns=0.005361
   PASS  equiv 6 of 6, rtl 7 of 7, gatesim 18 of 18, lvs 7 of 7
   PASS  drc          3 of 3 (228 of 1140 windows)
   PASS  routing 5 of 5, electrical 19 of 19, ir 2 of 2 (ir_drop_pct=0.936)
   PASS  power        112.306 mW
   PASS  goals        2 of 2 (bench_segment_cycles=256, die_area_um2=109,063.5)
   OPEN  mutants      25 of 30 caught (83.3%), 3 set aside

The same run on the first rebuild, before the setup margin into the tiles
(commit c703652, with the hand-off and flat timing beside it), gave the
same verdict and figures but 24 of 30 mutants: the set-aside analysis of
mutant 23 did not end in time and it counted as a survivor, as
``signoff/pending`` foresees. ``runs/signoff.csv`` now holds this run's
figures (setup 2.902 ps, hold 5.361 ps, 112.306 mW, 701,624 um of wire).

Hand-off
--------

``make handoff`` (``HANDOFF_JOBS=2``, 218 s beside the sign-off run) wrote
the 24 files of both levels and ``manifest.tsv``, and read every one back:

.. code-block:: text

   session                      status   time
   readback_dsv_top_func             0    96s
   readback_dsv_top_capture          0    95s
   readback_dsv_top_shift            0   110s
   readback_dsv_tile_func            0    45s
   readback_dsv_tile_gds             0     1s
   readback_dsv_top_gds              0     7s
   dsv_top func ss: setup WNS 2.9 ps, TNS 0.0 ps; hold WNS 25.2 ps, TNS 0.0 ps
   dsv_top func ff: setup WNS 159.3 ps, TNS 0.0 ps; hold WNS 5.4 ps, TNS 0.0 ps
   macro dsv_top 375.408 x 290.520 um, 748 pins
   dsv_top extends over (0,0;375.408,290.52), the LEF's SIZE 375.408 BY 290.52 gives (0,0;375.408,290.52)
   PASS handoff read-back

On the first rebuild the same read-back failed on the top's GDS, which
extended 9 nm past the die (see above). Before that it was seen to fail on a
tile Liberty cut to half its length (``[ERROR STA-0164] ... syntax error``,
and the three Liberty files not read back) and on a tile SDC naming an
unknown port (``[WARNING STA-0366] port 'col_valid_typo' not found``), both
in scratch copies. Each SDC is written by ``write_sdc`` after the
constraints are read in its mode with the clock propagated, so it needs no
helper from outside the repository. Its port budgets count from one
register clock pin near the mean arrival at all three corners, where
sign-off picks one for each corner.

Project checks
--------------

``make THREADS=8`` with ``check-cells-final``, ``check-scan``,
``check-scan-selftest`` and ``report-cell-growth`` on the new top, every
target passed:

.. code-block:: text

   cells              tile 30,623, top 49,727 (+18.4%, missed), whole design
                      294,711 (+25.9% over about 234,000, missed)
   SLVT share         tile 11.7%, top 16.1% (8,004 cells), whole 12.5% (limit 32%)
   scan shift         16 chains, 29,107 scan flops, all pass (5,508 shift cycles)
   scan self-test     chain 5 cut after 201 flops fails, the other 15 pass

The tile's database did not change, so its utilization (58.3%) and the
four-state reset check of :doc:`release-3` stand. The tile's outline goal
was judged by ``signoff run signoff/dsv_tile.toml --only placement,goals
--record`` on that database: ``PASS goals 1 of 1``, die area 7,261.1 um2
against at most 7,262.

Cell counts
-----------

The plan's cell budgets are placed counts. Placement is that of
:doc:`top-closure-4` at the top and of :doc:`release-3` in the tile:

.. code-block:: text

   level          specification   plan      placed           final
   dsv_tile       27,000          27,000    27,896 (+3.3%)   30,623
   dsv_top        18,000          42,000    43,659 (+4.0%)   49,727
   whole design   234,000         258,000   266,827 (+3.4%)  294,711

The plan corrects the top's estimate to 42,000 because three of its units
alone hold about 29,300 cells (*Asity-DSV implementation plan*, section Cell
counts). ``make report-cell-growth`` sorts the final cells by the step that
added them, and gives the same figures as on the databases of
:doc:`top-closure-6`, since the repair added the same cells:

.. code-block:: text

   level      synthesis   lockups  hold (into scan inputs)  tree    repair   ports   final
   dsv_tile   27,132      0        1,992 (1,340)            731     540      228     30,623
   dsv_top    37,792      16       3,256 (1,327)            1,525   6,409    729     49,727

The port buffers and placement's own repair buffers are already in the
placed counts. From placement to the final database the tile grows by 2,727
cells and the top by 6,068, hold buffers and clock tree most of it.

What is open
------------

- The top's mutants, 25 of 30 against 26 (24 on the first rebuild), as
  ``signoff/pending`` explains.
- The cell counts of the top and of the whole design on the final
  databases, over their plans (the placed counts are within them).
- The incremental route visits every worker in its first three iterations,
  so an ECO still takes about 40 minutes at the top.
