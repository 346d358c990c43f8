Design review
=============

The plan was reviewed against the requirements from three sides, which were
ordinary operation, limits with errors and mode changes, and the budgets. A
second round worked the configuration copies and the shot queue through
concrete stripe sequences. Rows R1 to R14 come from the first round and S1 to
S4 from the second. Row F1 is a fault found after the RTL freeze, by a run
that the specification's bench added.

A bench run is named by its ``+test`` argument of the top-level testbench.
The gate-level check of ``signoff`` runs every bench run again on the
synthesized and the final netlist, from random start states. A flow run is
named by its record in ``runs/``.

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
     - A fully flagged segment leaves out one column record, and the segment
       record carries the flagged-column count (*Asity-DSV interface*, section
       Report stream).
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
     - runs ``reset`` (resets in mid-traffic), ``stripes`` and ``config``
       (configuration after the last stripe), and ``signoff`` gatesim from
       random start states (runs top-closure-6, release-3)
   * - R5
     - Holding the stream for configuration until the previous stripe has left
       the tiles idles the reader for about 270 cycles at each boundary.
     - moderate
     - Two configuration copies per tile, selected by the stripe's parity.
     - runs ``workload`` (reloads at stripe boundaries), ``config`` and
       ``stripes`` (configuration after a one-segment stripe)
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
     - run ``reset`` (handshake check at every edge of the reset window, and
       the first cycles after each reset)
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
     - every bench run, which compares all 16 rows with the model
   * - R11
     - 27,000 cells fill 60 to 81% of a 72 um tile core, not 58%.
     - serious
     - The tile side is derived from the synthesis area, the measured growth
       and the utilization target (*Asity-DSV implementation plan*, section
       Floorplan).
     - ``make check-routed`` on the routed tile (run release-3)
   * - R12
     - The top's logic in a 40 um center strip reaches 70 to 80% density.
     - serious
     - The center strip is widened (*Asity-DSV implementation plan*, section
       Floorplan).
     - runs top-place-1 (strip width), top-place-2 (placement) and
       top-groute-2 (no gcell overflow)
   * - R13
     - One feed point per bump gives 2.7% drop and breaks the top's share.
     - moderate
     - Each bump is modeled as feed points along the M9 straps under its pad.
     - ``signoff`` ir at both levels (runs top-closure-2 and top-closure-6,
       again in release-3)
   * - R14
     - Hold buffers at the SRAMs and tiles push the design to about 244,000
       cells.
     - minor
     - The estimates are placed counts, and ``LANES`` follows the placed count.
     - placed counts against the plan (run tile-synthesis-1 for ``LANES``,
       release-3 for both levels), ``make check-cells-final`` (run release-3)
   * - S1
     - Only one WINDOW changes before stripe 1. Copy 1 holds reset values for
       the rest, and stripe 2 returns to the old window.
     - serious
     - The decoder keeps one persistent configuration and writes the whole of
       it to each stripe's copy.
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
     - The shot queue is deepened (*Asity-DSV implementation plan*, section
       Throughput), and configuration packets do not enter it.
     - run ``workload`` (full reloads between full segments)
   * - S4
     - After a one-segment stripe, S's KERNEL waits for Q to leave the tiles
       and holds S's shots for about 11 cycles, so S is late.
     - moderate
     - Configuration is stored in the decoder at once. Only the write to the
       tiles waits, and shots pass.
     - runs ``workload``, ``config``
   * - F1
     - A sender sends each segment's 256 codes before its shots. Once segment
       ``k``'s codes are in, the target stream waits for the buffer swap, which
       waited for the segment's END entry, and the decoder queued that entry
       only with the packet after the SEGMENT_END, since the entry carried the
       stripe-end bit. That packet is never sent, so ``target_ready`` stays 0.
     - serious
     - The END entry goes into the queue with the SEGMENT_END. The packet
       after it closes the segment and sends the stripe-end bit to the reader,
       which holds the segment's column 255 until then (*Asity-DSV
       implementation plan*, section Throughput).
     - run ``order`` (case ``stalls``, each shot beat held until its
       segment's codes are sent)
