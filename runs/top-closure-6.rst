Top closure 6
=============

The flat-timing hold miss of :doc:`top-closure-4` at the top's input ports,
closed by a new stage after the slew fix that swaps cells on those ports'
hold paths to RVT without moving a wire. The tile and every top stage up to
the slew fix are those of :doc:`top-closure-4`, unchanged. Figures at the top
rest on the tile's views and the SRAMs' typical views, so they are
estimates.

Cause and remedy
----------------

:doc:`top-closure-5` gives the cause: an input port's budget counts from
the mean clock arrival of the registers (``at_mean_arrival`` in the
constraints). With the tiles as views the mean holds only the top's
registers and the SRAMs; flat, the tiles' registers join it, and the
reference moves 6.2 ps earlier at FF and 14.3 ps earlier at SS, which every
input port's hold slack loses. Buffers behind the ports met the hold there,
but the ECO that put them in needed a full detailed route (DRT-1231), which
moved setup on the halo SRAM loop to -0.5 ps.

The kit's RVT cells have the outline, pins and obstructions of their LVT
twins. Their LEF macros differ only in the threshold-voltage layers
(``LVTN``/``LVTP`` against ``RVTN``/``RVTP``, compared with ``diff`` on the
kit's two LEF files), so an LVT or SLVT cell goes to RVT with every wire
left as it is, and with no detailed route.

The hold stage
--------------

``flow/dsv_top/hold.tcl`` (``make top-hold``) reads ``fix.odb`` and
``fix.spef`` with the RVT Liberty and LEF beside the LVT and SLVT ones
(``flow/common/kit_rvt.tcl``; ``kit.tcl`` and every earlier stage keep LVT
and SLVT alone). It finds the hold paths from input ports, one per
endpoint, whose slack with the views is under 13 ps at FF or 21 ps at SS
(the reference shift and 6 ps more, the margins of :doc:`top-closure-5`).
Each round swaps, on every such path, the first combinational cell from
the port whose slowest setup path at SS has 60 ps or more. The stage stops
with an error if setup at SS, hold at SS or FF, or the slew and
capacitance counts come out worse than before. The GDS, the hand-off views,
the cell count and sign-off now read ``hold.odb``. The stage's report
(``build/dsv_top/hold.rpt``, 132 s, commit aeae8e7):

.. code-block:: text

   short paths   17 at FF, 2 at SS before
   before
   setup SS      WNS    4.8 ps, TNS      0.0 ps
   hold SS       WNS   18.3 ps, TNS      0.0 ps
   hold FF       WNS    4.1 ps, TNS      0.0 ps
   limits        0 pins over slew, 0 over capacitance
   after 22 swaps to RVT in 4 rounds
   setup SS      WNS    4.8 ps, TNS      0.0 ps
   hold SS       WNS   27.2 ps, TNS      0.0 ps
   hold FF       WNS    4.1 ps, TNS      0.0 ps
   limits        0 pins over slew, 0 over capacitance
   paths from input ports still under the margin
     none

The 22 cells are 11 input buffers (``input*``), 6 hold buffers of the
repair stages (``hold*``), all ``BUFx2``, and 5 ``OA21x2``; the least setup
through any of them was 82.3 ps. The worst hold at FF (+4.1 ps) is a scan
lockup latch, which the stage does not touch. The hand-off views, the GDS
and the picture were written again from ``hold.odb``; the tile's views were
written again too, since ``flow/common/views.tcl`` changed; their Liberty,
LEF, netlist, SDC and GDS came out the same byte for byte as those of the
clean build of :doc:`release-2`, and their SPEFs differ only in the date
line. Run twice, the stage wrote the same
``hold.odb`` byte for byte.

Flat timing
-----------

``FLAT_JOBS=3 scripts/flat_timing.sh`` on the new views (436 s, three
sessions at a time):

.. code-block:: text

   session     setup WNS  TNS    hold WNS  hold TNS  skew (class)
   func_SS     +4.8       0.0    +15.8     0.0       -51.9 ps (tile to top)
   func_FF     -          -      +4.1      0.0        36.7 ps (top to top)
   capture_SS  +4566.5    0.0    +15.8     0.0       -51.9 ps
   capture_FF  -          -      +4.1      0.0        36.7 ps
   shift_SS    +4561.3    0.0    +27.2     0.0       -51.9 ps
   shift_FF    -          -      +4.1      0.0        36.7 ps
   pins over the Liberty's slew or capacitance limit, flat: 0 in every session
   timing misses: none

The worst hold endpoints at FF are now the lockup latch ``scan_lockup_6``
(+4.1 ps, as with the views) and an SRAM write pin (+6.9 ps); the shot and
target port inputs into ``slot_data`` stand at +7.2 ps and more, against
-0.5 ps in :doc:`top-closure-4`. Setup, skew and insertion delay are as
in :doc:`top-closure-4`.

Sign-off
--------

``signoff run signoff/dsv_top.toml -j 8 --record --out
build/signoff/dsv_top`` on ``hold.odb`` and its GDS (commit aeae8e7),
44.6 minutes, beside the clean build of :doc:`release-2` (its global and
detailed route), with the sign-off's processes first in line for the
out-of-memory killer; nothing was killed, and the machine's free memory
fell to 4 GB with the router at 24 GB.

.. code-block:: text

   SIGNOFF OPEN dsv_top (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, faults, record
   PASS  slack        54 of 54, setup_slack_ns=0.004797 hold_slack_ns=0.004074
   PASS  equiv 6 of 6, rtl 7 of 7, gatesim 18 of 18, lvs 7 of 7
   PASS  drc          3 of 3 (228 of 1140 windows), 0 violations
   PASS  routing 5 of 5, electrical 19 of 19, ir 2 of 2 (ir_drop_pct=0.936)
   PASS  power        112.323 mW (112.324 before the swaps)
   OPEN  mutants      25 of 30 caught (83.3%), 3 set aside; survivors 8, 9, 11, 18, 19

Setup and hold at sign-off are those of :doc:`top-closure-4`: the swapped
cells lie on paths with hold slack of 5.7 ps and more at FF and setup slack
of 82 ps and more. ``runs/signoff.csv`` changed only in the power figure.

Project checks
--------------

``make -k THREADS=8 check-routed check-cells-final check-fourstate
check-scan check-scan-selftest`` on the new top, every target passed
(``checks rc=0``):

.. code-block:: text

   tile utilization   58.3% routed (band 53% to 63%)
   cells              tile 30,623, top 49,727 (+18.4%, missed), whole design
                      294,711 (+25.9% over about 234,000, missed); the swaps
                      change no count
   SLVT share         tile 11.7%, top 16.1%, whole 12.5% (limit 32%)
   four-state         PASS
   scan shift         16 chains, 29,107 scan flops, all pass
   scan self-test     chain 5 cut after 201 flops fails, the other 15 pass

Mutant proofs with more patience
--------------------------------

The top's mutant check was run alone with ``patience = 4`` added to a
copy of the configuration (``--only mutants -j 3``, 744 s, not kept): 25
of 30 caught, three set aside (mutant 23 among them), five survivors (8, 9,
11, 18, 19). Its proof commands kept the same CPU limits as without the key
(``prlimit --cpu=20`` for the equivalence proofs and ``--cpu=33`` for the
set-aside analysis), so the key did not lengthen them; mutant 8's analysis
ran to its limit as before. At 12 jobs beside other work, mutant 23's
analysis had stopped after 2 s in :doc:`top-closure-5`, so the verdict that
moves between runs follows the machine's load.

What is open
------------

- The top's mutants, 24 or 25 of 30 against 26.
- The cell counts of the top and of the whole design, over their plans.
- Every ECO that adds a cell to the routed top still ends in a full
  detailed route (DRT-1231).
