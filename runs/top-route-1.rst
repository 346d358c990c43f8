Top route 1
===========

``make top-route`` at commit 6bf6ec0 from the database of
:doc:`top-groute-2`, then ``make top-gds top-views`` and ``signoff run
signoff/dsv_top.toml --record`` at commit a231afd. Detailed routing at eight
threads took 3,166 s and about 24 GB, in five rounds (27,470 violations in
the first, none after the fifth). Figures rest on the tile's views and the
SRAMs' typical views, so they are estimates.

.. code-block:: text

   cells         47810 (flops 6440, scan flops 6440, clock gates 1, buffers 10425)
   SLVT cells    7930 (16.6%)
   setup SS      WNS  -38.4 ps, TNS  -1912.9 ps
   hold SS       WNS   11.1 ps, TNS      0.0 ps
   hold FF       WNS   -0.1 ps, TNS     -0.1 ps
   clock SS      insertion mean 392.7 ps, min 378.2 ps, max 436.2 ps, spread 58.0 ps over 6456 registers
   router violations 0
        -38.4  u_flag_reduce.flagged_count[4]$_SDFFE_PP0P_/QN -> u_flag_reduce.fifo_memory[11][11]$_DFFE_PP_/D

Setup fell from -6.6 ps at global route to -38.4 ps on the extracted wires,
against the 20 to 45 ps of gain that routed blocks of this kit usually show.
The worst paths run from the flag reducer's counters into the report FIFO's
memory, which the global route after repair had lengthened. The same
re-route left 452 pins over the slew limit of 320 ps at SS (worst 547 ps at
``col_window[36]``).

Sign-off
--------

The full run (``-j 6 --record``, 49 minutes) ended in SIGNOFF FAIL, on DRC
alone:

.. code-block:: text

   SIGNOFF FAIL dsv_top (not signed off): 24 passed; failed: drc; open: mutants, equiv, rtl, slack, electrical
   OPEN  slack        50 of 54 items passed
         fail setup/func/SS: -0.038424 ns, 203 of 15622 endpoints miss, by 1.881 ns in all
         fail hold/func/FF: -0.001909 ns, shot_data[2] to u_shot_decoder.slot_data[1][2]$_DFFE_PP_/D
   OPEN  electrical   10 of 19 items passed
   FAIL  drc          3 of 5 items passed, 2940 s
         fail rule/M6.W.2: 232 of 'Max. vertical width of M6 : 640nm' at (193.51, 79.00) ...; stock blocks have none
         fail rule/V7.M7.EN.1: 27 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (195.19, 67.78) ...; stock blocks have none
   figures: power_mw=111.47 setup_slack_ns=-0.038424 hold_slack_ns=-0.001909 wire_length_um=6.9295e+05

Routing, LVS, IR, grid, macros, clocks, sdc, constrained, gatesim (18 runs on
the final netlist) and power passed. The static drop with the bump model is
0.74% on VDD and 0.79% on VSS at the typical corner, against the top's share
of 2.0% (R13). The deck ran on 228 of the die's 1,140 windows.

Both DRC classes come from the supply grid. M6.W.2 falls along the tile
edges, where the tile grid's stacks from M5 to M8 land M6 pads beside the core
grid's M6 straps, and V7.M7.EN.1 at the new M7 straps' vias to M8 in the
channels. Both now stand in ``signoff/pending``, so the same run would end in
SIGNOFF OPEN. The grid needs those stacks kept clear of the M6 straps and an
M7-to-M8 cut pitch that leaves 11 nm of enclosure, and the top must then be
placed and routed again.

In equiv the tiles' ``scan_in`` pins differ because the stitch feeds them from
the lockup latches, and ``[[inserted]]`` takes only top-level ports (a
tile-pin pattern is refused with "matches no port of the final netlist").
The rtl check reports 20 registers of ``u_rasterizer.prepared_row_dose`` as
different and 48 undecided, while equiv proves the final netlist equal to the
synthesized one and the bench passes on the final netlist in all 18 gate-level
runs. The cause is not yet found.

The GDS of the first stream placed the four mirrored north tiles 85.32 um
low, because KLayout read the tile's relative LEF path from the DEF's folder,
missed it, and placed an empty dummy. The stream now takes absolute LEF
paths and stops on a missing one. The first top views were all written at
TT, because the top's settings reuse the name ``corner`` in a loop; the views
script now reads its corner after the settings.

Repair on the routed database
-----------------------------

``flow/dsv_top/eco.tcl`` reads the routed database before fill, extracts
it, repairs slew, setup and hold with margins of 5 ps, and routes the
touched nets again in detail. On the extracted wires it fixed 153 slew
violations with 69 buffers in 144 nets, took setup at SS to +5.5 ps by
resizing 23 cells, and added 10 hold buffers; 388 nets are routed again.
Its detailed route needs about 25 GB, like the stage's, and its first run was
stopped by the kernel's out-of-memory killer while another checkout routed
the same design. A second run, alone with sign-off, reported 938,972
violations at 30% of its first detailed-routing round, against 27,470 for the
whole first round of the stage's own route, and was stopped. The router
evidently takes the kept wires of the untouched nets as faults rather than
as fixed routes; moving cells is ruled out, since legalization displaced
them by 212.9 um in all and 17.4 um at most. Until the repair routes clean,
the chain to GDS and sign-off runs from the stage's own routed database, and
the misses above stand in ``signoff/pending``.

What was not run
----------------

``make signoff`` from a clean checkout at commit 6bf6ec0 built and signed
off the tile in 1,030 s and 402 s (SIGNOFF PASS, the same DEF byte for byte
as the working build), and its top build stopped after 3,638 s when the
detailed route was killed for memory while other runs shared the machine. The
whole rebuild is therefore not yet timed.
