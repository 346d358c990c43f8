Design review
=============

The plan was reviewed against the requirements from three sides: ordinary
operation, limits and errors and mode changes, and the budgets. A second round
worked the configuration copies and the shot queue through concrete stripe
sequences. Each row gives the failing case, its severity, the fix now in the
design, and the bench run or flow run that covers it. Bench runs are named as
in ``designs/dsv_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``report_ready`` is low while columns are in flight. A credit that
       counts only columns admits a segment record as a 33rd FIFO entry, which
       is lost.
     - serious
     - The reader's credit also reserves one entry for every segment end in
       flight.
     - run ``stalls``
   * - R2
     - A segment with all 256 columns flagged needs 257 beats, so segments
       take 257 cycles once the FIFO has filled.
     - moderate
     - At most 255 column records a segment. The segment record carries the
       flagged-column count.
     - run ``workload`` (fully flagged stripe of 32 segments)
   * - R3
     - KERNEL or WINDOW inside a segment either hangs the block or pairs later
       segments with the wrong target codes.
     - serious
     - Configuration packets are accepted only between stripes, otherwise
       dropped and counted.
     - runs ``config``, ``malformed``
   * - R4
     - A synchronous reset never reaches registers behind a closed clock gate,
       and a lane gate that looks only at its input strands the last columns of
       a stripe.
     - serious
     - Every gate enable includes the reset. A lane's enable is the OR of all
       its valid bits, the flag register included.
     - runs ``reset``, ``stripes``; gate-level runs from random starts
   * - R5
     - Holding the stream for configuration until the previous stripe has left
       the tiles idles the reader for about 270 cycles at each boundary.
     - moderate
     - Two configuration copies per tile, selected by the stripe's parity.
     - run ``workload`` (reloads at stripe boundaries)
   * - R6
     - Four flush columns after every stripe make a stripe's last segment take
       260 cycles.
     - minor
     - Stripe tags zero the other stripe's columns in the window. Flush columns
       only when nothing can be read.
     - runs ``workload``, ``stripes``
   * - R7
     - With scan flops in the synchronizer, ready and valid stay 1 for three
       edges after ``rst_n`` falls, and a beat is accepted into logic already in
       reset.
     - serious
     - The synchronized reset gates ``shot_ready``, ``target_ready`` and
       ``report_valid`` after their registers.
     - run ``reset`` (handshake check at every edge of the reset window)
   * - R8
     - Clearing the written-column vector in the swap cycle makes column 255
       of every segment read as zero.
     - moderate
     - The written bit is sampled with the read and carried. Only the set
       handed back to the rasterizer is cleared, outside any idle gate.
     - run ``buffers``
   * - R9
     - A readiness flag registered after the last write is seen a cycle late,
       so segments take 257 cycles.
     - moderate
     - Readiness is decided in the cycle of the last write. The target writer
       has a two-entry skid buffer.
     - run ``workload`` (``segment_cycles`` at 256)
   * - R10
     - Codes of rows ``2t`` and ``2t+1`` read as window rows compare halo
       pixels with stripe codes.
     - minor
     - The codes are those of stripe rows ``2t`` and ``2t+1``.
     - every run compares all 16 rows with the model
   * - R11
     - 27,000 cells fill 60 to 81% of a 72 um tile core, not 58%.
     - serious
     - The tile side is derived from the synthesis area, the measured growth
       and 0.58.
     - floorplan check on the tile database
   * - R12
     - The top's logic in a 40 um centre strip reaches 70 to 80% density.
     - serious
     - The centre strip is about 60 um wide.
     - top placement density and congestion map
   * - R13
     - One feed point per bump gives 2.7% drop and breaks the top's share.
     - moderate
     - Each bump is modelled as feed points along the M9 straps under its pad.
     - ``signoff`` ir at both levels
   * - R14
     - Hold buffers at the SRAMs and tiles push the design to about 244,000
       cells.
     - minor
     - The estimates are placed counts, and ``LANES`` follows the placed count.
     - placed-cell count on both final databases
   * - S1
     - Only one WINDOW changes before stripe 1. Copy 1 holds reset values for
       the rest, and stripe 2 returns to the old window.
     - serious
     - The decoder keeps one persistent configuration and writes all 17
       entries to each stripe's copy.
     - run ``config`` (partial update)
   * - S2
     - The reader stops before stripe Q while stripe S's KERNEL arrives. Q's
       copy is free in the tiles but Q has not been read yet, so Q is
       convolved with S's kernel.
     - serious
     - A copy is in use from its stripe's first packet until its last flags
       return. The write for stripe ``n`` waits for stripe ``n-2`` to finish.
     - runs ``config`` (stripes P, Q, R, S), ``stalls``
   * - S3
     - A full reload (19 beats) between two full segments empties a queue of
       four shot columns, so the next segment takes 265 cycles.
     - moderate
     - The queue holds 16 decoded packets, and configuration packets do not
       enter it.
     - run ``workload`` (full reloads between full segments)
   * - S4
     - After a one-segment stripe, S's KERNEL waits for Q to leave the tiles
       and holds S's shots for about 11 cycles, so S is late.
     - moderate
     - Configuration is stored in the decoder at once. Only the write to the
       tiles waits, and shots pass.
     - runs ``workload``, ``config``
