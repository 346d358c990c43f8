Function 1: bench, coverage and mutants
=======================================

``signoff run signoff/dsv_top.toml --only lock,design,bench`` passed every
item: all nine bench runs passed, and the workload gave
``bench_segment_cycles = 256``. The tile's configuration, whose bench is the
top's, passed the same checks after the three SRAMs were listed under
``[[macro]]`` for its bench.

``--only coverage,mutants`` at the top:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 22 s
   FAIL  mutants      1 of 2 items passed, 446 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)

The control draw passed. Of the six survivors of the general draw, one was a
real gap in the test data: a carry term of the rasterizer's prefix adder stuck
at 0 (``rtl/dsv_rasterizer.sv``), which no case's pixel sums reached. The
other five change only tile signals that ``dsv_top`` never reads (a lane
gate's test enable stuck at 1, the reset value of a flag register while
``flag_valid`` is 0, tile 6's compare valid, and reset values of the tile's
configuration copies, which the decoder overwrites before any stripe uses
them). The follow-up adds dense accumulation with varied doses to the cases
and a tile-level bench that observes the tile's own ports.
