Top closure 1
=============

``make top`` at commit 9eacfe7 on the databases of :doc:`top-route-2`: the
threshold-voltage stage with its new SRAM clock step, and the new slew fix
stage. The stages before them are unchanged. Figures rest on the tile's
views and the SRAMs' typical views, so they are estimates.

Setup
-----

:doc:`top-route-2` ended at -4.4 ps on the halo read-modify-write from set
A's halo SRAM into set B's (``rd_out[33]`` to ``wd_in[41]``), every cell on
it SLVT. Its clock path, read on ``vt.odb`` with the final SPEF:

.. code-block:: text

   launch   sram_clock_1/Y (BUFx8_ASAP7_75t_L)  62.3 ps  463.4 ps
            g_set[0].u_halo.g_256x128.u_macro/clk        465.5 ps (late)
   capture  sram_clock_4/Y (BUFx8_ASAP7_75t_L)  49.4 ps
            g_set[1].u_halo.g_256x128.u_macro/clk        388.1 ps (early), CRPR 24.8 ps

The same read-modify-write runs the other way, from set B's halo SRAM into
set A's, and had +8.0 ps (``wd_in[91]``). Set A's halo SRAM can therefore
be clocked earlier by trading slack between its read paths and its write
paths. Its own clock buffer, ``sram_clock_1``, is an LVT BUFx8 whose SLVT
twin has the same outline and pins, so the swap moves no wire. Tried on the
database in a scratch session: the SRAM's clock came 8.9 ps earlier (53.4 ps
through the buffer), the read path went to +4.6 ps and the write path to
+0.04 ps; hold into set A's halo SRAM at FF rose from +13.3 to +16.9 ps, and
hold from it fell from +208.4 to +205.2 ps.

``flow/dsv_top/vt.tcl`` now tries each SRAM's clock buffer in SLVT when that
SRAM's read paths miss the stage's 3 ps target and its write paths have more
slack, and keeps the swap only if the worse of the two improves and hold at
FF gets no worse; the LVT-to-SLVT loop on the failing paths follows. Six
swaps, the clock buffer first:

.. code-block:: text

   sram_clock_1 (g_set[0].u_halo.g_256x128.u_macro): read paths -10.7 -> -1.7 ps,
     write paths 8.0 -> 0.0 ps, kept
   after 6 swaps from LVT to SLVT
   setup SS      WNS    3.1 ps, TNS      0.0 ps
   hold SS       WNS   22.8 ps, TNS      0.0 ps
   hold FF       WNS    5.8 ps, TNS      0.0 ps
   limits        1 pins over slew, 0 over capacitance

Slew
----

The last pin over the limit, ``defl_out[144]$_DFF_P_/D`` (321.2 ps in
sign-off), sits at the end of a 113 um net from ``place11128`` (BUFx3, SLVT
already) at x = 191 um to the flop at x = 304 um, 38.4 fF. Swapping the
stage before it to SLVT moved the pin's slew by 0.13 ps, so the net needs a
buffer. The new stage ``flow/dsv_top/fix.tcl`` puts one halfway along the
wire of each input pin still over the limit, legalizes it with every other
cell locked, takes the wires off the changed nets only, routes again in
detail and extracts:

.. code-block:: text

   buffers put in, BUFx4f_ASAP7_75t_L
     defl_out[144]$_DFF_P_/D   slew_fix_0 on net11128, at (247.5, 139.9) um
   after, extracted again
   setup SS      WNS    1.0 ps, TNS      0.0 ps
   hold SS       WNS   23.1 ps, TNS      0.0 ps
   hold FF       WNS    5.7 ps, TNS      0.0 ps
   limits        0 pins over slew, 0 over capacitance
   cells         49,161; router violations 0

The detailed route took 25 minutes: its first round still visits the whole
die (24 violations after it, none after the third). Re-extraction moved the
reverse read-modify-write from +3.1 to +1.0 ps (``rd_out[10]`` to
``wd_in[15]``), since the router moved neighbouring wires.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on ``fix.odb`` (880 s): PASS,
setup +1.0 ps (0.001013 ns), hold +4.9 ps, 19 of 19 electrical items. The
setup and slew rows left ``signoff/pending``.

A full ``signoff run signoff/dsv_top.toml -j 12 --record`` on ``fix.odb``
(2,309 s) ended in SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 27 passed; open: mutants, equiv, rtl
   OPEN  equiv        5 of 6 items passed (the 16 tile scan_in pins, tool row)
   OPEN  mutants      25 of 30 caught, 83.3% (at least 85); 3 set aside
   OPEN  rtl          4 of 6 items passed (48 undecided registers; the 16 scan_in pins)
   PASS  slack        54 of 54 items passed: setup/func/SS 0.001013 ns,
                      rd_out[10] to wd_in[15]; hold 0.004887 ns
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed (228 of 1,140 windows)
   PASS  ir           drop/VDD 0.89571 %, drop/VSS 0.93771 % (at most 2)
   PASS  lvs, routing, grid, gatesim (18 of 18), power (112.6 mW), macros, sdc,
         constrained, exceptions, corners, parasitics, placement, crossings,
         structure, coverage, design, bench, size, rebuilt, lock, levels, goals
   figures: setup_slack_ns=0.001013 hold_slack_ns=0.004887 power_mw=112.6
            wire_length_um=7.0218e+05 cell_area_um2=6562.6

The five surviving mutants are those of the pending row. The top's row of
runs/signoff.csv is from this run. The equiv tool row was tried again first
(``--only equiv``, 48 s): the same 16 tile ``scan_in`` pins, so the row
stays.

An earlier full run of the same database (1,986 s) is not counted: a
``make check-cells-final THREADS=4`` started beside it rebuilt the tile and
the top's stages up to the tree at four threads, since ``THREADS`` is an
input of every stage hash, and rewrote the tile's views and the top's
synthesis netlist while sign-off read them. That make was stopped in the
top's global route, before it wrote a database. The tile and the top's
stages up to the tree were then built again at eight threads: the tile's
``final.def`` hashed as before (its GDS stage's recorded input hash matched
unchanged), and the top's synthesis, floorplan, grid, placement and tree
reports equalled those of the earlier eight-thread run apart from their wall
times. The global route stage's hash was recorded again from those inputs
without running the stage, since its own hash had been overwritten; its log
is the stopped run's. The counted run above came after this.

Own checks
----------

``make check-cells-final``: tile 30,589 cells (11.8% SLVT), top 49,161
(15.8% SLVT), whole design 293,873 against about 234,000 (+25.6%, a listed
miss); the top is 17.1% over the plan's 42,000, outside its 15% band.

``make check-scan``: PASS, 16 chains of 1,819 and 1,820 flops, 29,107 scan
flops, on the views of ``fix.odb``. ``make check-scan-selftest`` on the same
netlist: with the link into chain 5 cut, chain 5 fails and the other 15 pass,
and the netlist checks report the cut (202 flops on no chain, one tile chain
entered from no top chain).

``make check-flat-timing`` (188 s, six sessions): PASS.

.. code-block:: text

   session     setup WNS   setup TNS  hold WNS    hold TNS      skew  skew class
   func_SS           1.0         0.0       5.8         0.0      55.1  top to tile
   func_FF             -           -       0.4         0.0      32.7  top to tile
   capture_SS     4548.8         0.0       5.8         0.0      55.1  top to tile
   capture_FF          -           -       0.4         0.0      32.7  top to tile
   shift_SS       4556.0         0.0      12.5         0.0      55.1  top to tile
   shift_FF            -           -       3.9         0.0      32.7  top to tile
   tile ports: setup +260.0 (columns), +46.5 (configuration); hold +9.1 ps at FF (flags)
   through bus: in +182.2, between +350.6, out +150.7 ps setup; hold +16.3 ps at FF at worst
   clock at SS: top registers 401.5 ps mean, SRAMs 420.0 ps, tiles' registers 378.0 to 394.9 ps mean

Hold at FF flat is +0.4 ps, on the input port ``shot_data[4]`` into the shot
decoder's slot registers, against +4.9 ps in sign-off at the top alone: the
margin is thin, and is listed as a weakness, not a miss.
