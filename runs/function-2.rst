Function 2: mutant survivors
============================

The cases and the tile's own bench were extended for the survivors of
:doc:`function-1`.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - dsv_top, all
     - 24 of 30
     - 25 of 30 (83.3%, fails)
   * - dsv_top, control
     - passed
     - 20 of 20
   * - dsv_tile, all
     - 25 of 30
     - 29 of 30 (96.7%)
   * - dsv_tile, control
     - 17 of 20
     - 19 of 20

The edges case now holds stripes whose windows equal the exact responses, so
a wrong pixel sum flags, with long carry runs through every row's adder, and
piles of 400 overlapping shots of random dose in both buffer sets. The config
case gains a stripe whose vertical sums sit on the rounding boundary.
``tests/dsv_tile_tb.sv`` checks the tile at its own ports (reset values of
both copies, partial updates, flush columns, the order of flags) and runs as
an extra bench of the tile.

The five survivors at the top are inside the tiles, on signals that
``dsv_top`` never reads: a lane gate's test enable stuck at 1 (the gate's own
enable already covers every valid bit of the lane), a flag register's reset
value while ``flag_valid`` is 0, the compare valid of tile 6 (the top reads
tile 0's ``flag_valid``), and two reset values of the configuration copies,
which the decoder overwrites with a full broadcast before any stripe uses a
copy. No test at the top can observe them. The item stands in
``signoff/pending``. The tile's own survivor and its control survivor are of
the flag-while-invalid kind. The specification does not say what the flags
are while ``flag_valid`` is 0, so no bench tests it.
