Top closure 3
=============

A trial trim stage after the top's slew fix stage was to mend what
top-closure-2 left: setup at SS on ``report_ready`` (-7.3 ps in sign-off)
and one pin 2.6 ps over the slew limit. It worked on ``fix.odb`` and its
extraction, so the build of top-closure-2 was reused up to the fix stage.
The stage is in commit 9eb9b67 and was taken out again in b0feeff, since
its top failed sign-off in routing, DRC and LVS. The signed-off database is
again the fix stage's, with the figures of :doc:`top-closure-2`. Figures at
the top rest on the tile's views and the SRAMs' typical views, so they are
estimates.

Tile input pins
---------------

The first probe of the stage held every pin to 304 ps (95% of the 320 ps
limit) to list the pins near it, and listed 666. Of these, 659 were input
pins of the tiles, and 566 of them were over 320 ps, on 236 nets of the
top. The worst was ``g_tile[1].u_tile/col_pixels[85]`` at 815.6 ps, on the
net ``col_window[117]``, which an INVx4 drives at 215.9 ps to four tiles.
The tile's timing view, as ``write_timing_model`` writes it, gives its
pins no slew limit, so neither the top's repair nor sign-off's electrical
check sees these pins. In the flat view each of them is the input of a
tile's port buffer, whose limit is 320 ps.

The lasting fix is a limit on the tile view's input pins, so that the
top's own repair from placement onward buffers these nets. That changes
the tile's views and with them every top stage, so it was not made in this
run. ``scripts/flat_timing.sh`` now reports the pins over the Liberty's
slew and capacitance limits in the flat view, with those inside the tiles
counted apart (reported, not judged).

Trim stage
----------

``flow/dsv_top/trim.tcl`` (commit 9eb9b67) ran one round on ``fix.odb`` with the extracted
wires at SS and FF:

- A register under a 10 ps setup margin gets its clock through BUFx2
  cells of its own on its leaf net, one at a time while the hold of its
  data input (15 ps margin) and the setup of the paths that it launches can
  spare the delay. A scan input that the later clock leaves inside the hold
  margin gets hold buffers.
- ``repair_design`` runs with every pin held to 288 ps (90% of 320), the
  tiles' inputs too, then ``repair_timing`` with a 10 ps setup and 5 ps hold
  margin.
- A pin still inside the slew margin gets one BUFx4f, as in the fix stage.
- The new and resized cells are legalized with every other cell locked,
  and the changed nets are routed again. On DRT-1231 every signal net is
  routed again along its global route.

.. code-block:: text

   report_ready group   clknet_leaf_30_clk_regs, u_reader.committed[3..5]
                        setup -7.6 ps, 2 BUFx2 on the clock, then +26.2 ps
                        data hold 48.4 to 30.8 ps, launch 331.7 to 292.9 ps
                        6 hold buffers on the three scan inputs (4.6 to 14.2 ps, then 22.1 to 24.4 ps)
   repair_design        tile pins inside 288 ps: 748, then 9
   repair_timing        setup WNS +10.1 ps, hold +19.5 ps SS, +6.7 ps FF (estimated wires)
   slew buffers         8 BUFx4f (wire15538/A at 322.6 ps among them)
   instances            555 new, 4 resized, 864 nets changed
   detailed route       DRT-1231 on u_shot_decoder.queue_memory[14][6]/SE, a pin
                        of a net that no edit touched; 48,894 nets routed again,
                        0 router violations, 3,999 s for the stage

After the route, extracted again:

.. code-block:: text

                      fix stage (top-closure-2)   trim stage
   setup SS           -7.6 ps, 1 endpoint         -6.8 ps, 4 endpoints (TNS -18.6)
   hold SS, FF        +19.5, +6.7 ps              +21.0, +6.6 ps
   pins over slew     1 (322.6 ps)                5 (worst wire16297/A 459.4 ps)
   tile pins > 320    566 (worst 815.6 ps)        23 (worst 420.7 ps)
   register tree      96.5 ps spread at SS        90.5 ps

The ``report_ready`` paths are no longer among the worst. The new misses
are ``u_buffer_ctrl.write_set`` into ``u_rasterizer.keep_b[0]`` (-6.8 ps)
and ``keep_a[0]`` (-5.0 ps), the halo read-modify-write from set A's
``rd_out[48]`` into set B's ``wd_in[62]`` (-6.6 ps), and ``keep_b[0]`` into
set B's ``wd_in[47]`` (-0.2 ps). Each was above the 10 ps margin before
the route, so the full route moved them by up to 17 ps. The five slew pins
are inputs of buffers that ``repair_design`` put on long nets: it judged
the new nets without wire parasitics (EST-0027), and the full route gave
them longer wires than its estimate.

The stage's report counts cells after fill (1,133,590 cells, 97.2%), which
is wrong. ``make check-cells-final`` counts the routed database without
fill.

A first version of the stage, which buffered each pin near the slew limit
by hand and ran up to two rounds, ended its first round at setup +0.2 ps
and 5 pins over the limit (eight loads of one net at 312 to 326 ps, under
304 ps before its full route), and then stopped in its second round on a
skew group (``clknet_leaf_102_u_rasterizer.gated_clk``) whose launch slack
fell to -6.0 ps with the first skew buffer. The stage now assumes 20 ps
for the first buffer before it inserts it.

Every ECO on this top so far has needed a full detailed route (DRT-1231 on
the same scan-enable pin in the fix and trim stages), and each full route
moved setup and slew by more than the stage's margins. Until the
incremental route works, a later ECO will not converge by margins alone.

Sign-off of the trial
---------------------

``signoff run signoff/dsv_top.toml -j 12 --record --out
build/signoff/dsv_top3`` on ``trim.odb`` and its GDS, with pending rows for
the trial's setup and slew misses (commit 9eb9b67), 34 minutes:

.. code-block:: text

   SIGNOFF FAIL dsv_top (not signed off): 22 passed; failed: routing, drc, lvs;
     open: mutants, equiv, rtl, slack, electrical
   OPEN  slack       setup/func/SS -0.006823 ns, write_set to keep_b[0], 4 of 15612 endpoints;
                     hold 0.00661 ns
   OPEN  electrical  slew at SS 5 pins, worst wire16297/A 0.4594 ns
   FAIL  routing     Corner_Spacing M2 666, M3 5113, M4 1928, M5 290
   FAIL  drc         M2.S.6 644, M3.S.6 4328, M2.S.2 1; gds/wires as in lvs
   FAIL  lvs         gds/wires: 7 M2 wires of the database missing from the GDS
                     (200.634 88.443 um and 6 more)

The router reported no violation, and the same full route in the fix stage
had passed routing, DRC and LVS. The corner-spacing faults cover the
middle of the band (x 128 to 230 um), where ``repair_design`` put most of
its 555 cells. The seven missing wires are M2 stubs a few nanometres long,
such as a segment of ``_02118_`` from x 200.640 to 200.637 um with no
extension, which the GDS written from the DEF does not keep. Neither cause
was taken further in this run. The ``--record`` figures were not kept in
``runs/signoff.csv``.

Flat timing
-----------

``FLAT_JOBS=2 scripts/flat_timing.sh`` on the trial's views, beside the
sign-off run, 483 s:

.. code-block:: text

   session     setup WNS  TNS     hold WNS  skew (class)
   func_SS     -6.8       -18.6   +3.9      47.3 ps (top to tile)
   func_FF     -          -       +2.5      27.8 ps (top to top)
   shift_FF    -          -       +6.6      27.8 ps
   pins over the Liberty's slew limit, flat: 28 at SS (23 inside the tiles,
   worst wire16297/A 459.4 ps), 4 at FF (1 inside the tiles); capacitance 0
   clock at SS: top registers 364.4 to 444.6 ps (mean 401.4), SRAMs 391.2
   to 412.6 ps, tiles' registers 370.4 to 388.5 ps mean

The same script on the restored views of the fix stage's top (the build of
:doc:`top-closure-2`) gives the figures below for comparison.

.. code-block:: text

   FLAT_JOBS=3 FLAT_WORK=build/checks/flat_timing_restore scripts/flat_timing.sh
   func_SS   setup +3.2 ps, hold +4.2 ps, skew 49.8 ps (top to tile)
   func_FF   hold +3.1 ps, skew 29.4 ps
   pins over the Liberty's slew limit, flat: 570 at SS (569 inside the tiles,
   worst g_tile[1].u_tile/hold3330/A 816.3 ps), 289 at FF (all inside the
   tiles); capacitance 0

Slack and clock figures equal those of :doc:`top-closure-2`, so the
restored views are that build's. ``signoff run signoff/dsv_top.toml -j 6
--only lvs,slack,electrical`` on the restored GDS and database (commit
b0feeff) gave lvs PASS (7 of 7), slack OPEN (setup -0.007289 ns on
``report_ready``, hold 0.006676 ns) and electrical OPEN (wire15538/A
0.3226 ns), the figures of that run. In the flat view the slow edges reach the
first cell behind each tile pin, here a hold buffer of the tile.

What is open
------------

- The tiles' input pins at the top: 566 over 320 ps at SS on the signed-off
  top (worst 815.6 ps), which sign-off does not see. A slew limit on the
  tile view's input pins, and a top built again from the floorplan with it,
  is the fix.
- An ECO on the routed top forces a full detailed route (DRT-1231 on
  ``u_shot_decoder.queue_memory[14][6]$_DFFE_PP_/SE``), which moves setup by
  up to 17 ps and slews by tens of picoseconds, so no ECO converges by
  margins alone until the incremental route works.
- Setup at SS (-7.3 ps) and one slew pin on the signed-off top, the cell
  counts, the equiv and rtl tool row and the top's mutants, as in
  :doc:`top-closure-2`. A reading of the RTL and a differential simulation
  of each of the five surviving mutants (not part of the flow) found no
  input sequence at dsv_top's ports that shows any of them; the reasons are
  in the mutants row of ``signoff/pending``.
