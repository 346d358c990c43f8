Top closure 8
=============

Both levels rebuilt with the scan chains reordered along the clock tree
(:doc:`scan-hold-1`), the supply straps laid inside the die, and the hold
stage's setup margin into the tiles set from :doc:`view-timing-1`. The tile
was built from its floorplan, the top from its floorplan, in the project's
build folder with ``THREADS=8``, at commit 57c1848 and the uncommitted
hand-off work that landed as 39734c3 (neither touches a stage). Both levels
were signed off and every project check was run. Figures at the top rest on
the tile's views and the SRAMs' typical views, so they are estimates.

Chains and hold buffers
-----------------------

The clock stages report the reorder:

.. code-block:: text

   dsv_tile  scan order  2 chains, 2834 flops, hops on one clock net 1020 before and 2451 after of 2832,
                         flop to flop 5259 um before and 6542 um after, 0 buffers left without loads removed
   dsv_top   scan order  16 chains, 6435 flops, hops on one clock net 2503 before and 5458 after of 6419,
                         flop to flop 27724 um before and 13260 um after, 6 buffers left without loads removed

The clock stage's repair inserted 733 hold buffers in the tile and the route
stage 9 (1,968 and 24 in release 1.0), and the top's clock stage 1,658
(3,019).
``make report-cell-growth`` on the final databases:

.. code-block:: text

   cell_growth: dsv_tile (build/dsv_tile/final.odb), 29373 cells
     synthesized 27132, hold 742, tree 731, repair 540, ports 228
     hold buffers on scan inputs alone: 91 in 87 chains
   cell_growth: dsv_top (build/dsv_top/hold.odb), 48266 cells
     synthesized 37794, lockups 16, hold 1701, tree 1546, repair 6480, ports 729
     hold buffers on scan inputs alone: 93 in 70 chains
   cell_growth: whole design (dsv_top with 8 x dsv_tile), 283250 cells, 821 hold buffers on scan inputs alone

A first build of the tile removed the port buffers of ``scan_in``: the head
of a chain was taken as the port's own net, and the buffers behind it were
left without a load. The top's clock stage on that build put hold buffers on
the port nets and stopped when one of them could not be legalized near the
north edge (``DPL-0036`` on ``hold15331``). The head is now the last net of
the port's buffers, and both levels were built again. The figures here are
from the second build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (:doc:`release-4`)
     - This run
   * - Tile sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed (with ``--record``)
   * - Tile final cells
     - 30,623
     - 29,373
   * - Tile power at the workload
     - 5.849 mW
     - 5.830 mW
   * - Tile setup, hold
     - +15.8 ps, +9.3 ps (FF)
     - +13.2 ps, +12.1 ps (FF)
   * - Tile utilization
     - 58.3%
     - 57.0%
   * - Tile IR drop
     - 0.17%
     - 0.19%
   * - Tile mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Top sign-off
     - SIGNOFF OPEN, 29 passed, mutants open (25 of 30)
     - SIGNOFF OPEN, 29 passed, mutants open (25 of 30; 24 in the first run)
   * - Top final cells
     - 49,727
     - 48,266
   * - Top power at the workload
     - 112.306 mW
     - 111.657 mW
   * - Top setup, hold
     - +2.9 ps, +5.4 ps (FF)
     - +4.5 ps, +7.6 ps (FF)
   * - Top IR drop
     - 0.94%
     - 0.93%
   * - Whole design, final cells
     - 294,711
     - 283,250
   * - Hold buffers on scan inputs
     - 12,047
     - 821
   * - SLVT share
     - tile 11.7%, top 16.1%, whole 12.5%
     - tile 12.2%, top 16.0%, whole 12.9%
   * - Flat timing
     - setup +2.9 ps, hold +5.4 ps FF, +15.2 ps SS, skew 51.3 / 36.3 ps
     - setup +4.5 ps, hold +2.2 ps FF, +7.1 ps SS, skew 62.1 / 36.5 ps

The top's power by kind of cell (``scripts/power_split.tcl`` on this
sign-off's instance table) is 45.015 mW against 45.516 mW in release 1.0:
the logic draws 7.596 mW against 8.042 mW, since the chains' flop-to-flop
wiring on the QN nets is half as long, and the hold buffers 0.566 mW
against 0.612 mW. The tile's hold buffers on scan inputs draw 0.002 mW
against 0.026 mW.

Both outline goals and the new goals of the sign-off configurations
(power and final cells below release 1.0's) passed. The top's record check
failed on the wire length alone (675,932 um against 701,620 um recorded,
3.7% less), so the top was signed off again with ``--record``, which renews
``runs/signoff.csv``. That run ended in SIGNOFF OPEN with 29 passed and the
mutants alone open, at 25 of 30 as in release 1.0. In the first run, with
flat timing and the scan checks beside it, the mutant check caught 24, as
release 1.0 did once under load (the README's status).

The project's checks passed: the routed tile's targets (utilization 57.0%,
within its band of 53 to 63%), scan shift of 16 chains with 29,107 flops and
the self-test that fails chain 5 alone, the four-state reset check, and flat
timing in every mode at both corners. ``make check-cells-final`` now passes
the top (+14.9% over 42,000) and still lists the whole design as a miss
(+21.0% over 234,000).

Flat hold at FF has 2.2 ps, against 5.4 ps in release 1.0. The worst paths
run from the ``shot_data`` inputs into the shot decoder's slot registers. An
input's budget counts from the mean clock arrival, and timed flat the mean
includes the tiles' registers, which this top clocks about 8 ps earlier
than release 1.0's did relative to its own (tile 0 at 375.4 ps against the
top's 404.1 ps at SS, 384.1 against 404.9 before). That moves the flat
reference earlier than the 13 ps hold margin at FF of the hold stage
expects. The hold is met, and the margin was not changed in this run.

``scripts/handoff.sh`` (``make handoff`` without its view targets, so that
no stage ran again) wrote the 36 hand-off files of this build and read them
back, PASS in 257 s with two jobs. Every SDC counts its budgets from a
register within 0.25 ps of its corner's mean, and the read-back times each in
its own corner: the top at +4.5 ps of setup at SS and +7.7 ps of hold at FF,
the tile at +13.2 ps and +12.1 ps, as in sign-off.

Stage times
-----------

.. code-block:: text

   dsv_tile  floorplan 10 s, place 58 s, clock 38 s, route 681 s, views and GDS about 3 min
   dsv_top   floorplan 6 s, grid 97 s, place 328 s, clock 141 s, global route 1693 s,
             route 3124 s, eco 1858 s (incremental route), vt 59 s, fix 53 s (no pin over
             the slew limit), hold 92 s, views and GDS about 5 min
   signoff   dsv_tile 12 min (4 jobs), dsv_top 31 min (12 jobs)

The global route took 901 s less than in release 1.0.

The slew fix stage had no pin to mend and copied the threshold-voltage
stage's database. Tcl's ``file copy`` keeps the source's time, so the copy
was older than the stage's input hash and the next ``make`` ran the stage
again (seen once, 54 s, in the checks' ``make``). The repair stage's copy
when the routed top needs no repair has the same fault. Both stages now date
their copies.

Supply grid
-----------

The power grid stage now lays the M9 straps to the die's edge and stops on
any supply shape outside the die; the hold stage only checks. pdngen's own
debug trace (``set_debug_level PDN Straps 1``) gives the straps' boundary as
the core grown by half the followpin rails' width, 9 nm at the 18 nm rails,
and pdngen trims the straps back to their last via on every layer but a pin
layer. With ``-extend_to_boundary`` on M9 the grid is the same shape for
shape as before, but for the M9 ends and a 40 nm pin shape at each end of
every strap, which pdngen adds where a supply shape meets the die's edge, as
on M1, M2, M6 and M8. The bump feed points are the same. This build's hold
stage reports ``supply mesh   314288 shapes, none outside the die``.
