Top closure 5
=============

A trial to close the flat-timing hold miss of :doc:`top-closure-4` at the
top's input ports. The tile did not change. The trial's flow changes were
not kept: they are in ``runs/top-closure-5.patch`` against commit 58d6a62,
not applied. The build folder was put back to the top of
:doc:`top-closure-4`, and ``make top`` then found every stage from the
slew fix on up to date. Figures at the top rest on the tile's views and the
SRAMs' typical views, so they are estimates.

Cause of the miss
-----------------

An input port's budget counts from the register nearest the mean clock
arrival (``at_mean_arrival`` in the constraints). At the top the tiles are
timing views, so only the top's registers and the SRAMs make the mean. In
flat timing the tiles' registers, which are clocked earlier, join it, and
every port budget starts earlier. For the hold path from ``shot_data[22]``
into ``u_shot_decoder.slot_data[0][22]`` (OpenROAD on ``fix.odb`` and
``fix.spef``, and the flat run of :doc:`top-closure-4`):

.. code-block:: text

   reference of the input delay   top with views   flat
   FF, early                      231.7 ps         225.5 ps   (6.2 ps earlier)
   SS, early                      374.1 ps         359.8 ps   (14.3 ps earlier)

The capture flops of these paths are clocked at 265.0 ps at FF. Flat, the
ten worst hold endpoints at FF and at SS are all inputs of the shot and
target ports into ``slot_data`` of the decoder and the target writer, apart
from one scan lockup latch (+4.1 ps). With the views, the same paths have
5.7 ps and more at FF.

Port hold buffers
-----------------

The trial's slew fix stage (``flow/dsv_top/fix.tcl``) also put a
``BUFx2_ASAP7_75t_L`` between an input port and all its loads, next to the
first load, wherever the port's hold paths had less than the reference
shift plus 6 ps: 21 ps at SS and 13 ps at FF, with the tile's views. It
skipped any port whose setup at SS stood under 40 ps, and tried at most
three rounds. On the threshold-voltage stage's top it buffered 12 ports
(``target_data[41,47,60,61,62]``, ``shot_data[7,10,19,22,31,43,50]``,
the last with two buffers, 13 in all). Setup from those ports at SS was
259 ps and more.

Its incremental detailed route stopped with DRT-1231 on
``u_flag_reduce.fifo_memory[5][22]$_DFFE_PP_/SE``, the pin of
:doc:`top-closure-4`, and the stage routed every net again (50,456 nets,
0 router violations; the stage took 70 minutes, 69 of them in detailed
routing). After extraction:

.. code-block:: text

   fix stage          before        after, extracted again
   setup SS           +4.8 ps       -0.5 ps  (1 endpoint)
   hold SS / FF       +13.7 / +3.8  +27.2 / +3.9 ps
   slew pins          1             0
   ports under their hold margin    shot_data[26], 12.0 ps at FF (margin 13)

Flat timing on this top's views (``scripts/flat_timing.sh`` with modes
``func``, corners FF and SS, one session at a time; the views were those of
the threshold-voltage pass below, which swapped one cell):

.. code-block:: text

   session   setup WNS   hold WNS   skew
   func_FF   -           +3.9 ps    37.0 ps   (-0.5 ps in top-closure-4)
   func_SS   -0.5 ps     +17.0 ps   52.2 ps   (+3.9 ps in top-closure-4)

So the buffers closed the port hold miss in the flat view, but the full
route moved setup by 5.3 ps on the read-modify-write between the halo SRAM
sets: ``g_set[1].u_halo.g_256x128.u_macro/rd_out[65]`` into
``g_set[0]``'s ``wd_in[64]`` at -0.5 ps, and the reverse direction,
``g_set[0]``'s ``rd_out[33]`` into ``g_set[1]``'s ``wd_in[40]``, at
+0.1 ps. Every cell on the failing path is SLVT already. The path ends in
``place8535`` (``BUFx24``), whose 29.7 fF wire to the SRAM pin takes
67.4 ps.

Threshold-voltage pass after the fix
------------------------------------

A trial stage ran ``flow/dsv_top/vt.tcl`` again on the fix stage's top
(wires unchanged). It swapped one cell (``_40764_``, OAI21x1) and gained
nothing. Its trial of ``sram_clock_4`` in SLVT took the read paths from
-0.5 to +8.0 ps and the write paths from +0.1 to -7.5 ps, and was taken
back. The two directions of the loop together are 0.4 ps short, so no
clock skew between the two sets can close both. The kit's RVT cells, which
could slow the port paths' buffers without moving a wire, are not among
the flow's libraries: adding them would change every stage's inputs.

DRT-1231 retried on the named pins
----------------------------------

A second run of the trial's fix stage, with the same input, took the wire
off the net of each pin that DRT-1231 named and routed again, at most five
times, falling back to routing every net if any router violation was left:

.. code-block:: text

   attempt 1   DRT-1231 after 59 s on u_flag_reduce.fifo_memory[5][22]$_DFFE_PP_/SE,
               wire taken off net17190
   attempt 2   iteration 0: 134 violations (14 min), iteration 1: 31,
               DRT-1231 at the start of iteration 2 on
               u_shot_decoder.slot_data[1][23]$_DFFE_PP_/SI, wire taken off _04395_
   attempt 3   32 min 50 s, all 64 iterations, 31 violations left
               (25 M2 metal spacing, 2 M3, 1 M4 short, 3 cut spacing on V5 and V6)

As in the release build (21 M2 spacing violations left), the incremental
route did not come out clean. The fallback full route had started when
the run was stopped. It starts from the same netlist and placement as the
first run's full route, so the same result was expected, and it was not
run out.

Equivalence with the tiles' scan inputs held
--------------------------------------------

The equiv and rtl rows of ``signoff/pending`` stood as a tool row, since
``[[inserted]] ports`` takes only ports of ``dsv_top``. The ``hold`` key of
``[[inserted]]`` takes instance pins as well. In the tile the ``scan_in``
pins reach only the SI pins of its chains' first flops, which ``scan_en``
at 0 deselects, and the RTL does not read them. With
``"g_tile*.u_tile/scan_in*" = 0`` held beside ``scan_en = 0`` in
``signoff/dsv_top.toml``:

.. code-block:: text

   signoff run --only equiv          PASS equiv 6 of 6 (40 s)
   signoff run --only rtl,gatesim    PASS rtl 7 of 7 (133 s): 48 of 22,801 compare
                                     points rest on 20,000 random cycles
                                     (bit 10 of u_rasterizer.engine_row_dose and
                                     prepared_row_dose); PASS gatesim 18 of 18

The three rows left ``signoff/pending``; the mutants row stays. The full
run on the top of :doc:`top-closure-4` with this configuration
(``signoff run signoff/dsv_top.toml -j 12 --record``, about 40 minutes, alone):

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, faults, record
   PASS  slack        54 of 54, setup_slack_ns=0.004797 hold_slack_ns=0.004074
   PASS  equiv 6 of 6, rtl 7 of 7, gatesim 18 of 18
   PASS  lvs 7 of 7, drc 3 of 3 (228 of 1140 windows), routing 5 of 5, ir 2 of 2
   OPEN  mutants      24 of 30 (80%, at least 85), 1 proved equivalent, 1 set aside

Mutant 23 (tile 5, lane 1, the horizontal stage's ``out_valid`` stuck at 1
in ``busy``) survived this time, beside the five of :doc:`top-closure-4`.
It only holds that lane's clock gate open; the same change in the vertical
stage (mutant 1) was proved equivalent in the same run.

Result
------

The flow of :doc:`top-closure-4` stays. Its top passes sign-off setup at
+4.8 ps and hold at +4.1 ps, and in flat timing misses hold at FF by
0.5 ps on three shot-port inputs, which stays open. With the full
detailed route that every ECO on this top needs, a change near the
ports moves the halo SRAM loop by some 5 ps, more than its setup margin,
so a fix of the port hold needs either a route that stays incremental or
more setup margin on the halo loop from the repair stage on.
