Tile synthesis 1: cell count and LANES
======================================

The first synthesis of ``dsv_tile`` at ``LANES`` = 2 (``make tile-synth``,
Yosys, flat, LVT then SLVT libraries at SS, ABC mapped for delay at 941 ps)
gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 27,698
   * - Flops
     - 2,834 (1,104 of them the two configuration copies)
   * - Clock gates
     - 4
   * - Area
     - 3,449.2 um2
   * - SLVT cells
     - 4,115 (14.9%)

The growth from synthesis to placement was measured at 0.7% (27,899 placed
cells, see :doc:`tile-place-1`), so the tile places at about 27,900 cells
against the plan's estimate of 27,000. ``LANES`` = 1 would halve the datapath
and ``LANES`` = 3 add half again, both far from the estimate, so ``LANES``
stays 2 and the six planned macros stay as they are.

An earlier trial in which the kernel copy select fed the multiplier directly
missed the multiply stage by 136 ps in a rough placement. The RTL now
registers the selected coefficients with the pair sums in the first stage of
each pass, which costs 160 flops a tile.
