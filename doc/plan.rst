Asity-DSV implementation plan
=============================

Asity-DSV is the dose-domain shot verifier of the mask writer's data path. It
checks every shot of a writing stripe before the shot reaches the column: it
renders each 256-column segment at the assigned doses, convolves the dose map
with the short-range proximity point spread (a 9x9 separable kernel), and
compares the deposited dose with the pass window of each pixel's target code.
Mask cost grows with data preparation time and with low mask yield, as the
reference *Manufacturing-Aware Physical Design* describes in section 2.3 (Mask
Cost Model), so a writer that flags under- and over-exposure before exposure
saves whole masks.

The block is built in ASAP7 at 1.0625 GHz (941 ps) as one top level,
``dsv_top``, with six SRAMs and eight copies of one hardened partition,
``dsv_tile``. The ports, formats and arithmetic are specified in the interface
document. This document gives the structure, the sizes and how they were
derived, the floorplan, the clocking and the power grid.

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
     - Checks and decodes packets, keeps the configuration, queues shots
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
     - Reads one 24-pixel column and its codes per cycle into the read-data register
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
     - Column and segment records, the 32-entry report FIFO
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
fakeram_256x64 fit exactly. The value is confirmed from the first synthesis:
the tile's synthesized cell count times the growth measured at placement is
compared with the estimate of 27,000 placed cells.

Throughput
~~~~~~~~~~

The reader issues one column per cycle, so a segment is read in 256 cycles.
The rasterizer needs two cycles for each shot column (a read and a write of the
same address), so it keeps up while a segment has at most 128 shot columns.
The target writer takes one beat per cycle, 256 per segment. A set becomes
readable in the cycle of its last write, and the swap happens in the cycle in
which the reader issues column 255 of the other set, so no cycle is lost at the
boundary.

Configuration packets arrive between stripes and never enter the shot queue.
The queue holds 16 decoded packets, so a full reload (SEGMENT_END, STRIPE_END,
KERNEL and 16 WINDOWs, 19 beats) between two segments of 128 shot columns
leaves at least 16 queued shot columns, 32 cycles of rasterizer work, against
19 cycles of decoding.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The decoder keeps one persistent configuration (552 bits). Each tile holds two
copies, and stripe ``n`` uses copy ``n mod 2``. At a stripe's first packet the
decoder writes the whole configuration into that stripe's copy over the
``cfg_*`` broadcast, 17 writes in 17 cycles. The write waits until stripe
``n-2`` has returned its last flags, and the reader does not start stripe ``n``
before the write is complete. Stripe ``n-1`` takes at least 256 cycles to read,
so in a sustained stream the write is complete long before it is needed, and
the shot stream is never held for it. Only the next stripe's configuration
packets wait while a write is pending, which happens when the report stream is
stalled.

Report credit
~~~~~~~~~~~~~

The report FIFO has 32 entries. The reader issues a real column only while the
FIFO has room for one record for every column in flight plus one segment record
for every segment end in flight. A stalled report stream therefore stops the
reader, the buffers fill, and both input streams are held, with no record lost.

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
which ``test_mode`` bypasses. Each tile registers its ``rst`` input once more.
The reset gates ``shot_ready``, ``target_ready`` and ``report_valid`` after
their registers, so no port completes a transfer while the logic behind it is
in reset. The minimum reset length of 4 cycles covers the two synchronizer
stages, one cycle for the top's registers and one for the tiles' reset
register.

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

Floorplan
---------

Tile
~~~~

The tile is sized for 58% utilization on its final database. With an estimate
of 27,000 placed cells of about 0.12 um\ :sup:`2` (scan flops included), and a
growth of 8 to 24% from synthesis to the routed database, the core needs

   27,000 x 0.12 um\ :sup:`2` x 1.16 / 0.58 = 6,480 um\ :sup:`2`,

a square of about 80 um. The flow recomputes the side from the synthesized
area. The first synthesis gave 3,449 um\ :sup:`2` and the scan swap adds
207 um\ :sup:`2`. With a growth of 1.08, since timing was met at placement,

   3,656 um\ :sup:`2` x 1.08 / 0.58 = 6,807 um\ :sup:`2`,

so the core is 82.4 by 82.6 um and the tile 85.1 by 85.3 um. Every signal pin and the clock pin are on the north edge. The
tile routes signals on M1 to M5. Its supply grid is M1 and M2 rails with M5
straps, which are its supply pins, and M6 and above stay free for the top.

Top
~~~

The die has three horizontal bands: the north tile row, the centre band and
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
   * - Centre strip
     - top logic of about 2,500 um\ :sup:`2` at under 50% (review R12)
     - 60 um

Tile ``t`` sits in column ``t/2``, tile ``2k`` in the north row (mirrored, MX)
and ``2k+1`` in the south row (R0), so every tile faces the band. The five
tiles that read any pixel row lie within three adjacent columns.

Set A of the SRAMs stands west of the centre strip (256x256 nearest, then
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
and M6 is the only horizontal layer over the SRAMs. Power arrives from flip-chip bumps on a regular array, each rail with a
bump every 50 um in both directions. Each bump is modelled as feed points along
the M9 straps under its 16 um pad.

The static drop budget of 3% per rail is shared between the levels, because
their drops add: 1.0% (6.3 mV at 0.63 V) inside the tile and 2.0% (12.6 mV) in
the top. The SRAMs are taken at 5, 3 and 2 mW for the 256x256, 256x128 and
256x64, which are estimates.

Clock tree
----------

The clock enters on the north edge at the centre channel and reaches the centre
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
   * - Tile cells
     - 27,000 placed at ``LANES`` = 2
     - placed count, synthesis count under the locked ceiling
   * - Top cells
     - 42,000 placed of its own (first placement; the planning estimate was
       18,000)
     - placed count, synthesis count under the locked ceiling
   * - Whole design
     - about 265,000 placed cells (planning estimate 234,000); 294,711 on
       the final databases, of which 19,192 are hold buffers and 7,373
       clock-tree cells
     - project script on both final databases
   * - Tile utilization
     - 58%
     - project script on the routed tile
   * - SLVT share
     - 32% of cells at most
     - project script at each level
   * - Static drop
     - 1.0% tile, 2.0% top
     - ``signoff`` at each level
   * - Throughput
     - 256 cycles per segment
     - ``FIGURE segment_cycles`` in the sustained workload

The top's own logic came out well above the planning estimate of 18,000
placed cells. The report FIFO with two write ports takes about 10,000 cells,
the rasterizer's 24 saturating adders and contribution products with their
registers about 12,700, and the decoder's queue and persistent configuration
about 6,600. The function is as specified, so the estimate is corrected here
rather than the logic. The synthesized count (39,832) stays under the locked
ceiling of 1.5 times 36,000.
