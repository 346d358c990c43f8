Asity-DSV interface
===================

Asity-DSV takes the shot stream of one writing stripe, renders each 256-column
segment at the shots' doses, convolves the dose map with a 9x9 separable
proximity kernel, and reports every pixel whose convolved dose falls outside the
pass window of its target code. The block is ``dsv_top``, with eight copies of
the hardened tile ``dsv_tile`` inside it.

All figures are for ``LANES`` = 2, the value in ``dsv_pkg``. A stripe then has
16 rows (``8*LANES``), each tile computes 2 rows (``LANES``), and the report
masks are 16 bits wide.

Clock, reset and handshakes
---------------------------

Every port is synchronous to the rising edge of ``clk``. A stream beat is
transferred at a rising edge where both ``valid`` and ``ready`` are 1. The
sender holds ``valid`` and the data until the beat is transferred. The block
may change ``ready`` in any cycle, and a sender must not wait for ``ready``
before it raises ``valid``. This holds for each stream alone. The sender of
one stream may wait for the other stream within the lead given under
`Ordering rules`_.

``rst_n`` is asynchronous and active low. A two-stage synchronizer turns it into
the internal reset, so the block is in reset from the second rising edge of
``clk`` after ``rst_n`` falls until the second rising edge after it rises. While
the internal reset is asserted, ``shot_ready``, ``target_ready`` and
``report_valid`` are 0, so no transfer completes on any stream. Beats that were
transferred before the internal reset asserted are discarded with the rest of
the state. Each tile registers its ``rst`` input once more, so a tile leaves
reset one cycle after the top.

``rst_n`` must be held low for at least 4 rising edges of ``clk``. Two edges
assert the internal reset through the synchronizer, one clears every register of
the top, and one more clears the tiles behind their reset register. Every
register with state resets synchronously in one edge, and every clock gate is
enabled during reset, so no longer reset is needed.

After reset:

* The buffers read as zero, the report FIFO is empty, and no stripe is open.
* The kernel c0 to c4 is 0 and, for every code, the window has low = 0 and
  high = 65535, so nothing is flagged until a window is loaded.
* The stripe counter is 0, and the decoder is between stripes, so
  configuration packets are accepted.

``shot_ready`` and ``target_ready`` rise when the internal reset deasserts or at
the next rising edge of ``clk``, and a beat offered in the first cycle after
reset is transferred as soon as ``ready`` is 1.

Once every stripe sent has ended with STRIPE_END, no beat of a later segment
has been sent on either stream and every record has been taken,
``shot_ready`` and ``target_ready`` are 1 and ``report_valid`` is 0.

``defl_in`` to ``defl_out`` does not depend on reset (see `Through bus`_).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock (periods by mode in *Asity-DSV implementation plan*,
       section Clocks, reset and test)
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes. Bypasses the reset synchronizer (``rst_n`` acts directly)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. 0 in the RTL, driven by the chains after scan insertion
   * - ``shot_valid``, ``shot_ready``
     - in, out
     - 1, 1
     - Shot stream handshake
   * - ``shot_data``
     - in
     - 64
     - Shot stream packet (see `Shot stream`_)
   * - ``target_valid``, ``target_ready``
     - in, out
     - 1, 1
     - Target code stream handshake
   * - ``target_data``
     - in
     - 64
     - One column of 16 target codes (see `Target code stream`_)
   * - ``report_valid``, ``report_ready``
     - out, in
     - 1, 1
     - Report stream handshake
   * - ``report_data``
     - out
     - 64
     - One record (see `Report stream`_)
   * - ``defl_in``
     - in
     - 256
     - Deflection bus from the shot sequencer
   * - ``defl_out``
     - out
     - 256
     - Deflection bus to the DAC controller (see `Through bus`_)

Every data and handshake input is captured in a register at the port, and every
output comes from a register. ``shot_ready``, ``target_ready`` and
``report_valid`` pass only the reset gate after their register.

The budget of each port outside the block, with its edge and layer, is given
in *Asity-DSV integration*, section Ports.

Shot stream
-----------

Each beat is one packet. Bits 63 to 60 hold the opcode. Bits that the table
does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Packet
     - Opcode
     - Fields
   * - SHOT
     - 0x1
     - ``x0`` [59:49], ``x1`` [48:38], ``y0`` [37:31], ``y1`` [30:24], ``dose`` [7:0]
   * - SEGMENT_END
     - 0x2
     - none
   * - STRIPE_END
     - 0x3
     - none
   * - KERNEL
     - 0x4
     - ``c0`` [7:0], ``c1`` [15:8], ``c2`` [23:16], ``c3`` [31:24], ``c4`` [39:32]
   * - WINDOW
     - 0x5
     - ``low`` [15:0], ``high`` [31:16], ``code`` [35:32]

A SHOT is a rectangle in quarter pixels of the segment's window. ``x`` runs from
0 to 1024 across the 256 columns of the segment and ``y`` from 0 to 96 down the
24 rows of the window. The window holds 4 halo rows above the stripe (window
rows 0 to 3), the 16 stripe rows (window rows 4 to 19) and 4 halo rows below
(window rows 20 to 23).

Stream structure
~~~~~~~~~~~~~~~~

A stripe is one or more segments followed by STRIPE_END. A segment is zero or
more SHOTs followed by SEGMENT_END. Configuration packets (KERNEL, WINDOW) are
accepted only between stripes, which means after reset or after an accepted
STRIPE_END, and before the next stripe's first SHOT or SEGMENT_END. They apply
from the next stripe on and persist until they are changed. A stripe uses the
kernel and the 16 windows as they stand when its first packet is accepted.

A segment's shots end when its SEGMENT_END is accepted: from then on its
buffer set can be swapped and the next segment's target codes taken, without
any further shot packet. The decoder closes the segment when it accepts the
next valid SHOT, SEGMENT_END or STRIPE_END, because only that packet tells
whether the stripe ends with the segment, and the reader holds the segment's
column 255 until then. A segment whose SEGMENT_END is the last packet sent
therefore stays open until another packet arrives: once its 256 codes are
taken, its column records up to column 250 can leave, and its other records
wait for that packet. A stream normally ends with STRIPE_END.

The flags of a segment's last four columns wait for the columns that follow or
for flush columns, and the reader sends flush columns only after a stripe. The
records of segment ``k`` of a stripe are therefore complete once segment
``k+1``'s SEGMENT_END and its 256 codes are accepted, or, for the stripe's
last segment, once the stripe's STRIPE_END and the segment's 256 codes are
accepted. The records of a stripe are complete only once its STRIPE_END is
accepted.

Rendering
~~~~~~~~~

Each SHOT adds dose to the pixels that it covers. The coverage of a pixel is
counted in sixteenths:

* row coverage of window row ``r``: ``max(0, min(y1, 4r+4) - max(y0, 4r))``,
  0 to 4;
* column coverage of column ``c``: ``max(0, min(x1, 4c+4) - max(x0, 4c))``,
  0 to 4;
* contribution to pixel (``r``, ``c``): row coverage times column coverage times
  ``dose``, at most 16 x 255 = 4080.

A pixel holds the sum of all contributions in its segment, saturated at 65535.
Since every contribution is positive, the result is
``min(65535, sum)`` whatever the order of the shots. Pixels that no shot
touches are 0.

A SHOT costs the rasterizer two cycles for each column that it touches (its
shot columns, ``floor(x0/4)`` to ``floor((x1-1)/4)``). A segment is read in 256
cycles, so the block sustains one segment every 256 cycles while the shots of
each segment total at most 128 shot columns and the target stream keeps up.
With more shot columns a segment takes two cycles for each of them.

Configuration
~~~~~~~~~~~~~

KERNEL sets the five coefficients, unsigned 8-bit. WINDOW sets the pass window
of one target code, unsigned 16-bit. A later packet between the same two
stripes overwrites an earlier one.

The decoder keeps the persistent configuration and writes all of it (the
kernel and the 16 windows) to one of the two configuration copies of every tile
for each stripe. Which copy, and when it may be written, is given under
`Ordering rules`_. Configuration packets for stripe ``n+1``, and its first
packet, wait (``shot_ready`` low) while stripe ``n``'s copy is not yet written.
None of this is visible in the results, because every pixel is computed with
the settings of its own stripe.

Dropped packets
~~~~~~~~~~~~~~~

The decoder drops a packet, and counts it, when it is one of these:

* an unknown opcode (0x0 or 0x6 to 0xF)
* a SHOT with ``x0 >= x1``, ``y0 >= y1``, ``x1 > 1024`` or ``y1 > 96``
* a WINDOW with ``low > high``
* a KERNEL or WINDOW that is not between stripes
* a STRIPE_END that does not directly follow a SEGMENT_END (ignoring dropped
  packets), such as one after a SHOT, a second STRIPE_END, or one right after
  reset

A dropped packet changes nothing else. The drop count of a segment counts the
packets dropped after the previous segment's SEGMENT_END (or after reset) up to
and including its own SEGMENT_END. It saturates at 511. Drops after the last
SEGMENT_END of a stream are reported with the next segment, if one comes.

Target code stream
------------------

Each beat carries the 4-bit target codes of one column: stripe row ``i`` at bits
``[4i+3:4i]``. A segment takes exactly 256 beats, columns 0 to 255 in order.
The k-th segment of target codes belongs to the k-th segment of the shot
stream, counted from reset. There are no framing packets.

Convolution and compare
-----------------------

The dose map of a stripe is its segments side by side: stripe column
``X = 256k + c`` for column ``c`` of segment ``k``. Columns before the first and
after the last of the stripe are zero. Rows come from the stripe's own window,
so the halo rows are those rendered with this stripe.

For each stripe row ``i`` (window row ``w = i + 4``) and stripe column ``X``:

* vertical pass: ``V(X) = sat16((c0*D(w,X) + c1*(D(w-1,X)+D(w+1,X)) + c2*(D(w-2,X)+D(w+2,X)) + c3*(D(w-3,X)+D(w+3,X)) + c4*(D(w-4,X)+D(w+4,X)) + 128) >> 8)``;
* horizontal pass: ``H(X) = sat16((c0*V(X) + c1*(V(X-1)+V(X+1)) + ... + c4*(V(X-4)+V(X+4)) + 128) >> 8)``, with ``V`` = 0 outside the stripe;
* compare: with ``code`` the target code of (``i``, ``X``), the pixel is
  under-exposed when ``H < low[code]`` and over-exposed when ``H > high[code]``.

``sat16(v)`` is ``min(v, 65535)``. All values are unsigned, and the sums are
exact (at most 28 bits).

Report stream
-------------

Each beat is one 64-bit record. Bits 63 and 62 give its kind.

.. list-table:: Column record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:62]
     - 2'b01
   * - [61:52]
     - stripe number, modulo 1024
   * - [51:44]
     - segment number within the stripe, modulo 256
   * - [43:36]
     - column within the segment, 0 to 255
   * - [35:32]
     - 0
   * - [31:16]
     - over-exposure mask, bit ``i`` for stripe row ``i``
   * - [15:0]
     - under-exposure mask, bit ``i`` for stripe row ``i``

.. list-table:: Segment record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:62]
     - 2'b10
   * - [61:52]
     - stripe number, modulo 1024
   * - [51:44]
     - segment number within the stripe, modulo 256
   * - [43:31]
     - under-exposed pixels in the segment, 0 to 4096
   * - [30:18]
     - over-exposed pixels in the segment, 0 to 4096
   * - [17:9]
     - columns with at least one flag, 0 to 256
   * - [8:0]
     - dropped packets (see `Dropped packets`_), 0 to 511

The first stripe after reset is stripe 0, and the first segment of each stripe
is segment 0.

A column with at least one flag gives a column record, except the 256th
flagged column of a segment. A segment therefore gives at most 255 column
records, and you can tell from the flagged-column count of its segment record
that a location was left out, which happens only when all 256 columns carry
flags. The records of a segment come in column order, then its segment record.
Segments are reported in stream order.

No latency is promised for a record beyond what the sections above give:
the throughput of one segment every 256 cycles (see `Rendering`_) and when
a segment's records are complete (see `Stream structure`_).

Records wait in a FIFO of 32 entries. When ``report_ready`` stays low the FIFO
fills, the reader stops, the buffers fill, and ``shot_ready`` and
``target_ready`` fall. No record is lost, and the block continues exactly where
it stopped.

Through bus
-----------

The value on ``defl_in`` in cycle ``n`` appears on ``defl_out`` in cycle
``n + 2``. The bus passes two register stages, with no reset and no enable. In
scan modes the stages shift as part of the chains.

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - Two shot columns on one pixel column, back to back
     - The second read sees the first write. No bypass is needed, and the
       saturated sum does not depend on the order.
   * - Shot stream and target code stream
     - Independent. Either may run ahead by up to one segment, and the other
       waits at the buffer swap. A segment of the shot stream counts as sent
       once its SEGMENT_END is accepted, and one of the target stream once
       its 256th code is accepted. A set takes the next segment's codes as soon
       as it is free, also while the shot stream has sent nothing after the
       SEGMENT_END of the segment before.
   * - Buffer swap
     - A set becomes readable in the cycle of its last rasterizer write and its
       256th code write, whichever is later. The reader moves to it without a
       gap after column 255 of the other set.
   * - Configuration copies
     - Stripe ``n`` uses copy ``n mod 2``. Writing that copy waits for stripe
       ``n-2`` to return its last flags, and the reader starts stripe ``n`` only
       after the write.
   * - Column record and segment record of one segment
     - The column records first, in column order. Both can enter the FIFO in
       one cycle.
   * - Report FIFO and reader
     - The reader issues a column only while the FIFO has room for a record of
       every column in flight, plus one segment record for every segment end
       in flight.
   * - End of a stripe
     - The next stripe's columns follow without a gap. Only when nothing can
       be read after a stripe does the reader send up to four flush columns,
       which finish the horizontal pass and give no flags of their own.

Tile ports
----------

``dsv_tile`` is the hardened convolution partition. Tile ``t`` (0 to 7)
computes stripe rows ``2t`` and ``2t+1``. Every input and output is registered
at the tile's edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, registered once in the tile
   * - ``col_valid``
     - in
     - 1
     - A column enters this cycle
   * - ``col_flush``
     - in
     - 1
     - The column is a flush column: zeros, no flags of its own
   * - ``col_copy``
     - in
     - 1
     - Configuration copy of the column's stripe, also its stripe tag
   * - ``col_pixels``
     - in
     - 160
     - Window rows ``2t`` to ``2t+9``, row ``2t`` in bits [15:0]
   * - ``col_codes``
     - in
     - 8
     - Codes of stripe rows ``2t`` [3:0] and ``2t+1`` [7:4]
   * - ``cfg_valid``
     - in
     - 1
     - Configuration write
   * - ``cfg_copy``
     - in
     - 1
     - Copy written
   * - ``cfg_addr``
     - in
     - 5
     - 0 to 15 select the window of that code, and 16 the kernel
   * - ``cfg_data``
     - in
     - 40
     - Window: low [15:0], high [31:16]. Kernel: as the KERNEL packet
   * - ``flag_valid``
     - out
     - 1
     - Flags of the next column in order
   * - ``flag_under``, ``flag_over``
     - out
     - 2, 2
     - Bit ``j`` for stripe row ``2t+j``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Scan chains. ``scan_out`` is 0 in the RTL

Columns carry their stripe tag (``col_copy``) through the nine-column window of
the horizontal pass, and a position whose tag differs from the center column's
counts as zero, so stripes follow each other without a gap. A flush column
counts as zero and produces no flags. The tile gives one ``flag_valid`` for each
column that is not a flush column, in the order the columns entered, once four
more columns have entered after it. Every tile gets the same columns in the
same cycles, so all tiles raise ``flag_valid`` together.

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit 5905c1a. From here on an RTL change
needs a failing test, a report or a review finding as its reason, and it
reopens every run that rests on the netlist. A surviving mutant is answered by
a better test, not by a change to the design.
