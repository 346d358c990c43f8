Top closure 4
=============

The top was built again from placement with a slew limit on the input pins
of the tile's timing views, so that its repair sees the tiles' inputs. The
tile itself did not change. Figures at the top rest on the tile's views and
the SRAMs' typical views, so they are estimates.

Slew limit on the tile's inputs
-------------------------------

``write_timing_model`` gives no pin of the tile's Liberty a
``max_transition``, so on the build of :doc:`top-closure-2` 566 tile input
pins were over 320 ps at SS (worst ``g_tile[1].u_tile/col_pixels[85]``,
815.6 ps) without the top's repair or sign-off seeing them
(:doc:`top-closure-3`). ``flow/common/views.tcl`` now adds
``max_transition`` to every input pin and bus of the model, with the value
of the kit's ``default_max_transition`` (320 ps in the sequential Liberty
of the corner), which the kit's cells behind each tile pin take. It stops
if the kit's Liberty has no such value in ps or if the model has no input.

A session that read the fix stage's top of :doc:`top-closure-2` with the
new views counted 567 pins over the slew limit at SS, 566 of them tile
inputs, against 1 before (commit 23deaec).

The first ``make top`` after that change ran the floorplan again, found the
floorplan database unchanged byte for byte (the tile's LEF did not change)
and so went on to the ECO stage without placing again. The stages from
placement to the views now count the tile's views in their hashes (commit
8723fca); the ECO stage that had started was stopped.

Stages
------

``make THREADS=8 top`` at commit 8723fca, from placement on:

.. code-block:: text

   stage      time    cells    SLVT  setup SS         hold SS / FF   slew pins
   place     408 s   43,659   16.9%  -40.6 ps (est.)  -              -
   clock     183 s   48,229   15.6%  -13.8 ps (est.)  -              -
   groute   2626 s   49,695   16.0%  -20.1 ps (est.)  +27.8 / +11.0  9
   route    3586 s   49,695   16.0%  -33.2 ps         +17.9 / +3.6   7
   eco      3214 s   49,726   16.1%  -1.2 ps          +13.7 / +3.8   1
   vt         56 s   49,726   16.1%  +4.8 ps          +13.7 / +3.8   1
   fix      3198 s   49,727   16.1%  +4.8 ps          +18.3 / +4.1   0

Placement put 645 more buffers than the build of :doc:`top-closure-2`
(5,893 against 5,248), on the nets into the tiles. The threshold-voltage
stage swapped four cells to SLVT and took back its trial of the SRAM clock
buffer ``sram_clock_4`` (read paths -1.2 to +7.2 ps, write paths +4.8 to
-2.7 ps). The slew fix stage buffered ``place11361/A`` (net ``net16767``);
its incremental detailed route stopped with DRT-1231 on
``u_flag_reduce.fifo_memory[5][22]$_DFFE_PP_/SE``, and every net was
routed again (50,468 nets, 0 router violations). This time the full route
kept setup at +4.8 ps.

The ``report_ready`` paths into ``u_reader.committed[3..5]``, the open
setup miss of :doc:`top-closure-2`, are no longer among the ten worst. The
worst setup paths are the halo read-modify-write from one SRAM set into
the other.

DRT-1231
--------

The router's source (``FlexDRWorker::initNet_term_helper``) raises
DRT-1231 when none of a pin's access points lies inside the route box of
the worker that handles it. In an incremental route a worker takes the
terminals of a net from the net's existing wires. A pin whose wire
reaches it inside one worker while all its access points lie in the next
one would stop the route in this way; that reading fits what was seen but
was not traced in the router. Both pins seen so far are scan-enable pins of
``DFFE`` array flops with a routed wire.

A session on a copy of the fix stage's database of :doc:`top-closure-2`,
with the fill taken out and nothing else changed, stopped with the same
DRT-1231 on ``u_shot_decoder.queue_memory[14][6]$_DFFE_PP_/SE`` in the first
iteration, so the error does not come from the stage's edits. With the
wire of that pin's net (``net12042``, 48 pins) taken off, the route went on
past that point, but its first iteration over the whole die left 49
violations, and the second was at 39 after 80% when the session's time-out
(50 minutes, four threads) stopped it. This probe was not taken further and
the stages still fall back to routing every net.

Sign-off
--------

``signoff run signoff/dsv_top.toml -j 12 --record --out
build/signoff/dsv_top`` on ``fix.odb`` and its GDS (commit 8723fca, with
the setup and slew rows taken out of ``signoff/pending``), 38 minutes. A
first start of the same run beside the project's checks was stopped by the
kernel's out-of-memory killer after 12 minutes (the sign-off process held
14.8 GB); the run was started again alone.

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 27 passed; open: mutants, equiv, rtl;
     not applicable: frozen, antenna, faults, record
   PASS  slack        54 of 54, setup_slack_ns=0.004797 hold_slack_ns=0.004074
   PASS  electrical   19 of 19
   PASS  lvs 7 of 7, drc 3 of 3 (228 of 1140 windows), routing 5 of 5
   PASS  ir           2 of 2, ir_drop_pct=0.936
   PASS  power        112.32 mW
   OPEN  equiv        16 of 2762 macro inputs (the tiles' scan_in pins), as before
   OPEN  rtl          the same 16 pins; 48 registers undecided, as before
   OPEN  mutants      25 of 30 (83.3%), the same five survivors

Setup at SS is +4.8 ps against -7.3 ps in :doc:`top-closure-2`, and no pin
is over the slew limit, the tiles' inputs included, which sign-off now
judges through the tile's views. The open items are the three rows that
stood before.

Flat timing
-----------

``make check-flat-timing`` (``scripts/flat_timing.sh``) on the new views,
277 s for the slowest session:

.. code-block:: text

   session     setup WNS  TNS    hold WNS  hold TNS  skew (class)
   func_SS     +4.8       0.0    +3.9      0.0       -51.9 ps (tile to top)
   func_FF     -          -      -0.5      -0.9       36.7 ps (top to top)
   capture_FF  -          -      -0.5      -0.9       36.7 ps
   shift_SS    -          -      +16.1     0.0       -51.9 ps
   shift_FF    -          -      +4.1      0.0        36.7 ps
   pins over the Liberty's slew or capacitance limit, flat: 0 in every session
   (570 at SS on the build of top-closure-2)
   clock at SS: top registers 371.6 to 434.6 ps (mean 403.0), SRAMs 385.0 to
   423.9 ps, tiles' registers 374.3 to 390.6 ps mean

The flat view misses hold at FF by 0.5 ps on three endpoints, inputs of
the shot port into ``u_shot_decoder.slot_data``: ``shot_data[22]`` into
``slot_data[0][22]`` (-0.5 ps) and ``slot_data[1][22]`` (-0.2 ps), and
``shot_data[50]`` into ``slot_data[1][50]`` (-0.2 ps). Sign-off, which times
the top with the tile's views, has hold +4.1 ps at FF. The port's input
delay follows the registers' mean clock arrival, and the capture flops of
these paths are clocked 17 ps after the mean at FF (265.0 ps against
247.7 ps). The flat script reports this miss and does not judge it; it is
open.

Project checks
--------------

``make -k check-routed check-cells-final check-fourstate check-scan
check-scan-selftest check-flat-timing`` after the build, every target
passed (``checks rc 0``):

.. code-block:: text

   tile utilization   58.3% routed (band 53% to 63%)
   cells              tile 30,623, top 49,727 (+18.4% over about 42,000, missed),
                      whole design 294,711 (+25.9% over about 234,000, missed)
   SLVT share         tile 11.7%, top 16.1%, whole 12.5% (limit 32%)
   four-state         every control output known in all 1,500 cycles after reset
   scan shift         16 chains of 1,819 and 1,820 flops, 29,107 scan flops, all pass
   scan self-test     chain 5 cut after 201 flops fails, the other 15 pass

What is open
------------

- Hold at FF in the flat view, -0.5 ps on three shot-port inputs.
- The cell counts: the top's own cells and the whole design are over their
  plans (the tiles' scan-path hold buffers and now the buffers into the
  tiles).
- The equiv and rtl tool row, the 48 undecided registers and the top's
  mutants, as in :doc:`top-closure-2`.
- Every ECO on this top still ends in a full detailed route (DRT-1231).
- ``make signoff`` has not been run in one piece from a clean checkout.
