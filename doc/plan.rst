Asity-DSV implementation plan
=============================

Asity-DSV is the dose-domain shot verifier of the mask writer's data path. It
checks every shot of a writing stripe before the shot reaches the column. It
renders each 256-column segment at the assigned doses, convolves the dose map
with the short-range proximity point spread (a 9x9 separable kernel), and
compares the deposited dose with the pass window of each pixel's target code.
Mask cost grows with data preparation time and with low mask yield, as the
reference *Manufacturing-Aware Physical Design* describes in section 2.3 (Mask
Cost Model), so a writer that flags under- and over-exposure before exposure
saves whole masks.

The block is built in ASAP7 at 1.0625 GHz (941 ps) as one top level,
``dsv_top``, with six SRAMs and eight copies of one hardened partition,
``dsv_tile``. You find the ports, formats, arithmetic and ordering rules in
*Asity-DSV interface*.

Data flow
---------

A segment moves through the block in three overlapping phases. While segment
N is rendered into one buffer set, segment N-1 is read out of the other set and
convolved in the tiles, and its flags are reduced into the report stream.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - Unit
     - Module
     - Level
     - Function
   * - Shot decoder
     - ``dsv_shot_decoder``
     - top
     - Checks and decodes packets, keeps the configuration, queues shots and segment ends, sends each segment's close to the reader
   * - Rasterizer
     - ``dsv_rasterizer``
     - top
     - Adds coverage times dose into the write set, one shot column every two cycles
   * - Target writer
     - ``dsv_target_writer``
     - top
     - Writes one column of 16 target codes per beat
   * - Buffer control
     - ``dsv_buffer_ctrl``
     - top
     - Swaps the two buffer sets at segment boundaries without a bubble
   * - Reader
     - ``dsv_reader``
     - top
     - Reads one 24-pixel column and its codes per cycle into the read-data register, holds a segment's last column until the segment is closed
   * - Distribution
     - ``dsv_distribution``
     - top
     - Wires and buffers only, read-data register to every tile input register
   * - Tile
     - ``dsv_tile``
     - partition
     - Vertical pass, nine-column window, horizontal pass, window compare
   * - Flag reduction
     - ``dsv_flag_reduce``
     - top
     - Column and segment records, the report FIFO
   * - Through bus
     - ``dsv_defl_pipe``
     - top
     - Two register stages on the 256-bit deflection bus
   * - Wrappers
     - ``dsv_sram``, ``dsv_clock_gate``, ``dsv_reset_sync``
     - both
     - SRAM macros, the ICG cell, the reset synchronizer

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` in ``dsv_pkg`` is the number of output rows per tile. The stripe has
``8*LANES`` rows, the stripe buffer is ``128*LANES`` bits wide, the code buffer
``32*LANES`` bits, and the block produces ``8*LANES`` pixels per cycle. At
``LANES`` = 2 the three kit macros fakeram7_256x256, fakeram_256x128 and
fakeram_256x64 fit exactly. At the first synthesis the tile's count, times the
growth measured at placement, came nearest the tile's budget (see `Budgets`_)
with ``LANES`` = 2, because one lane would halve the datapath and three would
add half again (run tile-synthesis-1).

Throughput
~~~~~~~~~~

The reader issues one column per cycle and the target writer takes one beat
per cycle. The rasterizer needs a read and a write of the same address for
each shot column, which sets the limit on shot columns per segment that
*Asity-DSV interface* gives in section Rendering. Readiness of a set is decided
in the cycle of its last write, so the swap (section Ordering rules of the
interface) loses no cycle at the boundary.

The decoder queues a segment's END entry when it accepts the SEGMENT_END, so
the segment's set can be swapped, and the target writer can fill the other set
with the next segment's codes, before any further shot packet. Whether the
stripe ends with the segment is known only from the next valid packet, the
segment's close. The decoder sends each close, registered, to a four-entry
queue in the reader and holds the shot stream while four closes are
outstanding. The reader issues a segment's column 255 only once its close is
there, and then sends flush columns or waits for the next set; the close also
sets the stripe-end bit of the segment's descriptor for the flag reduction.
The hold comes only while four closed segments wait for the reader, which
reads one segment in 256 cycles, so it costs no throughput.

Configuration packets arrive between stripes and never enter the shot queue.
The queue holds 16 decoded packets, so a full reload (SEGMENT_END, STRIPE_END,
KERNEL and 16 WINDOWs, 19 beats) between two segments of 128 shot columns
leaves at least 16 queued shot columns, 32 cycles of rasterizer work, against
19 cycles of decoding.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The decoder keeps one persistent configuration (552 bits) and each tile holds
two copies of it. At a stripe's first packet the decoder writes the whole
configuration into that stripe's copy over the ``cfg_*`` broadcast, 17 writes
in 17 cycles. Which copy a stripe uses, and what the write waits for, are
ordering rules of *Asity-DSV interface*. The stripe before takes at least 256
cycles to read, so in a sustained stream the write is complete long before it
is needed, and the shot stream is never held for it. Only the next stripe's
configuration packets wait while a write is pending, which happens when the
report stream is stalled.

The size of the report FIFO and the reader's credit against it are given in
sections Report stream and Ordering rules of the interface.

Clocks, reset and test
----------------------

There is one clock, ``clk``, in three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``test_mode``
     - ``scan_en``
     - Timed at
   * - ``func``
     - 941 ps
     - 0
     - 0
     - SS 0.63 V 100 C (setup and hold), FF (hold)
   * - ``capture``
     - 10 ns
     - 1
     - 0
     - SS and FF
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - SS and FF

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation on
cells and nets, and 10% on the SRAM macros, whose views are typical only.

ASAP7 has no scan flop with an asynchronous reset, so every register resets
synchronously. ``dsv_reset_sync`` holds a two-stage synchronizer of ``rst_n``,
and each tile registers its ``rst`` input once more. The synchronized reset
gates ``shot_ready``, ``target_ready`` and ``report_valid`` after their
registers. What the reset does at the ports, and its minimum length, are
given in section Clock, reset and handshakes of *Asity-DSV interface*.

Clock gates are instantiated through ``dsv_clock_gate`` (ICGx1 of the LVT
library) with ``scan_en`` on the test enable. Every enable includes the reset.
They gate the two configuration copies in each tile, each lane of the tile
datapath while no valid bit of the lane is set, and the rasterizer while it is
idle.

The flow swaps every flop for SDFH by its own script and stitches the chains by
location. Each tile has two chains and the top sixteen. Top chain ``2t+j``
passes through a share of the top's flops and then through chain ``j`` of tile
``t``, with a lockup latch before the tile. No chain ends on a synchronizer's
first stage.

Once the clock tree is built, each chain keeps its flops and its ends but
takes them in the order of a walk down the tree, the flops of one leaf buffer
together. A shift path between flops of one leaf sees no skew, so its hold
slack at FF is the flop's clock-to-output delay less the hold time and the
uncertainty, about 15 ps or more. Between two leaves the skew and the derates
of the unshared clock path took most hops under the flow's hold margin, and
each such hop got hold buffers (run scan-hold-1).

Floorplan
---------

Tile
~~~~

The tile is sized for 58% utilization on its final database. With the budget
of 27,000 placed cells of about 0.12 um\ :sup:`2` (scan flops included), and a
growth of 8 to 24% from synthesis to the routed database, the core needs

   27,000 x 0.12 um\ :sup:`2` x 1.16 / 0.58 = 6,480 um\ :sup:`2`,

a square of about 80 um. The flow recomputes the side from the synthesized
area. The first synthesis gave 3,449 um\ :sup:`2` and the scan swap adds
207 um\ :sup:`2`. The growth is taken as 1.08, at the low end of the range,
because the placed tile met timing (run tile-place-1):

   3,656 um\ :sup:`2` x 1.08 / 0.58 = 6,807 um\ :sup:`2`,

so the core is 82.4 by 82.6 um and the tile 85.1 by 85.3 um. The routed tile
holds 3,939 um\ :sup:`2` of cells, a growth of 1.077, and fills 58.3% of its
core with the taps (run top-closure-2).

Every signal pin and the clock pin are on the north edge. The tile routes
signals on M2 to M5 above the cells' M1 pins. Its supply grid is M1 and M2 rails with M5 straps, which
are its supply pins, and M6 and above stay free for the top.

Top
~~~

The die has three horizontal bands: the north tile row, the center band and
the south tile row, with plain channels of 12 um at most between tiles and
between a row and the band.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Die width
     - 4 tiles of 85.1 um and 3 channels of 11.7 um
     - 375.4 um
   * - Band height
     - 84 um SRAMs plus pin and supply margin
     - 96.1 um
   * - Die height
     - 2 tiles of 85.3 um, the band and 2 channels of 11.9 um
     - 290.5 um
   * - SRAMs in the band
     - 2 x (33.25 + 16.72 + 16.72) um plus 5 um pin channels
     - 163 um
   * - Center strip
     - the specification's 18,000 cells of top logic, about 2,500 um\ :sup:`2`,
       at under 50% (*Design review*, R12)
     - 60 um

The strip was sized before the top's budget was corrected (see `Cell
counts`_). At about 42,000 cells the top's own logic spreads beyond the strip
into the band above and below the SRAMs (run top-place-2).

Tile ``t`` sits in column ``t/2``, tile ``2k`` in the north row (mirrored, MX)
and ``2k+1`` in the south row (R0), so every tile faces the band. The five
tiles that read any pixel row lie within three adjacent columns.

The shot and target streams, the clock, reset and the test inputs enter on the
north edge. The report stream and ``scan_out`` leave on the south edge, and the
through bus crosses from west to east along the band. *Asity-DSV integration* lists the edge and
layer of every port in section Ports.

Set A of the SRAMs stands west of the center strip (256x256 nearest, then
256x128, then 256x64), mirrored so that the pin edge faces east. Set B stands
east of it in R0 with the pins facing west. The SRAMs obstruct M1 to M4 only,
so the wires of the farther SRAMs and the distribution cross them on M6. The
through-bus stages stand within a quarter of the die width from the west and
east edges, and the bus runs on M6 over the north tile row between them.

Power
-----

The top routes signals on M1 to M7 and keeps M8 and M9 for the supply mesh.
In the band and the channels the mesh reaches the M5 and M6 straps through M7
straps (0.544 um wide, 10.8 um pitch), and over each tile it reaches the
tile's M5 straps through via stacks. No stack runs from M5 to M8 outside the
tiles, because each one lands a pad under the M8 strap that cuts the M6 tracks,
and M6 is the only horizontal layer over the SRAMs. Power arrives from
flip-chip bumps on a regular array, each rail with a bump every 50 um in both
directions. Each bump is modeled as feed points along the M9 straps under its
16 um pad.

The static drop budget of 3% per rail is shared between the levels, because
their drops add. The tile has 1.0% and the top 2.0%. ``signoff`` runs the
static analysis at the 0.70 V typical supply, so these are 7.0 mV and 14.0 mV.
The SRAMs are taken at 5, 3 and 2 mW for the 256x256, 256x128 and 256x64,
which are estimates.

Clock tree
----------

The clock enters on the north edge at the center channel and reaches the center
of the band. One tree serves the band's registers and the eight tile clock
pins, balanced against each tile's own insertion delay. The SRAM clock pins are
connected to the register tree after it is built, so that the tree builder
does not put them on a separate macro tree. Skew between registers that share
a path stays within 100 ps through the hierarchy.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Check
   * - Cells
     - placed counts, see `Cell counts`_
     - placement reports, ``signoff``'s size ceiling on the synthesized
       netlists, ``make check-cells-final`` on the final databases
   * - Tile utilization
     - 58% on the final database
     - ``make check-routed``
   * - SLVT share
     - 32% of cells at most
     - ``make check-cells-final`` at each level
   * - Static drop
     - 1.0% tile, 2.0% top
     - ``signoff`` at each level
   * - Throughput
     - as given in *Asity-DSV interface*, section Rendering
     - ``FIGURE segment_cycles`` in the sustained workload

Cell counts
~~~~~~~~~~~

The cell budgets are placed counts at ``LANES`` = 2, read from each level's
placement report with taps left out, so they hold no hold buffers and no
clock tree. The whole design counts eight tiles and the top's own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Specification
     - Plan
     - Placed
     - Run
   * - ``dsv_tile``
     - 27,000
     - 27,000
     - 27,896 (+3.3%)
     - release-3, the same in top-closure-8
   * - ``dsv_top``, own cells
     - 18,000
     - 42,000
     - 43,907 (+4.5%)
     - top-closure-8 (43,659 in release 1.0)
   * - Whole design
     - 234,000
     - 258,000
     - 267,075 (+3.5%)
     - 8 x 27,896 + 43,907

The top's own logic came out well above the specification's estimate. The
report FIFO with two write ports takes about 10,000 cells, the rasterizer's 24
saturating adders and contribution products with their registers about
12,700, and the decoder's queue and persistent configuration about 6,600
(run top-place-1). These three units alone hold about 29,300 cells, against
18,000 for the whole top in the estimate. The function is as specified, so the
estimate is corrected rather than the logic. The corrected figure, 42,000, is
the first placement's 42,031 cells, rounded.

The size ceiling of ``signoff`` is 1.5 times the planned cells of the locked
limits, which take twice the specification's estimates. The synthesized
counts, 27,698 for the tile and 40,450 for the top, stay under it (run
release-3).

After placement the flow adds hold buffers and the clock tree, and its later
repair stages add buffers. ``make report-cell-growth`` sorts the cells of both
final databases by the step that added them (runs top-closure-8 and release-5):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis and scan
     - Lockup latches
     - Hold buffers (on paths into scan inputs alone)
     - Clock tree
     - Repair buffers
     - Port buffers
     - Final
   * - ``dsv_tile``
     - 27,132
     - 0
     - 742 (91)
     - 731
     - 540
     - 228
     - 29,373
   * - ``dsv_top``
     - 37,794
     - 16
     - 1,701 (93)
     - 1,546
     - 6,480
     - 729
     - 48,266
   * - Whole design
     - 254,850
     - 16
     - 7,637 (821)
     - 7,394
     - 10,800
     - 2,553
     - 283,250

The port buffers and the repair buffers of placement are already in the placed
counts. From placement to the final database the tile grows by 1,477 cells
(+5.3%), 1,473 of them hold buffers and clock tree, and the top by 4,359
(+9.9%), of which hold buffers and clock tree are 3,247 and the later repair
stages' buffers the rest. These splits are by subtraction from the two
reports. Until the chains were ordered along the tree, most of the tile's hold
buffers sat on scan shift paths (1,340 of 1,992 in release 1.0, run
scan-hold-1).

On the final databases the whole design is 283,250 cells, 9.8% over the
corrected plan of 258,000 and 21.0% over the specification's 234,000. Of the
49,250 cells over the specification's estimate, the top's own are 30,266 and
the tiles' 8 x 2,373. ``make check-cells-final`` compares the final counts with
27,000, 42,000 and 234,000 within 15%, and reports the whole design (+21.0%)
as missed (runs top-closure-8 and release-5). Release 1.0 had 294,711 cells, and its top
(+18.4%) missed as well.
