// Column reader
module dsv_reader
  import dsv_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 28,
  parameter int FLUSH_COLUMNS = 4,
  parameter int CLOSE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,

  // buffer control
  input  logic write_set,
  input  logic swap,
  input  logic [DESCRIPTOR_BITS-1:0] swap_descriptor,
  input  logic [1:0] configured,
  output logic reader_active,
  output logic reader_issue_last,

  // closes of ended segments from the decoder, one a segment in order
  input  logic close_push,
  input  logic close_last,
  output logic close_pop,

  // buffer reads
  output logic read_ce,
  output logic [COLUMN_BITS-1:0] read_addr,
  output logic reader_set,
  input  logic reader_written,
  input  logic [STRIPE_WORD_BITS-1:0] stripe_rdata_a,
  input  logic [STRIPE_WORD_BITS-1:0] stripe_rdata_b,
  input  logic [HALO_WORD_BITS-1:0] halo_rdata_a,
  input  logic [HALO_WORD_BITS-1:0] halo_rdata_b,
  input  logic [CODE_WORD_BITS-1:0] code_rdata_a,
  input  logic [CODE_WORD_BITS-1:0] code_rdata_b,

  // report credit
  input  logic column_dropped,
  input  logic report_pop,

  // descriptors to the flag reduction
  output logic descriptor_valid,
  output logic [DESCRIPTOR_BITS-1:0] descriptor_head,
  input  logic descriptor_pop,

  // read-data register
  output logic col_valid,
  output logic col_flush,
  output logic col_copy,
  output logic [WINDOW_ROWS*PIXEL_BITS-1:0] col_window,
  output logic [CODE_WORD_BITS-1:0] col_codes
);

  localparam int HALO_HALF_BITS = HALO_ROWS * PIXEL_BITS;
  localparam int CREDIT_BITS = $clog2(REPORT_DEPTH) + 1;
  localparam int STRIPE_LSB = DESCRIPTOR_BITS - 10;
  localparam int CLOSE_INDEX_BITS = $clog2(CLOSE_DEPTH);

  // segment being read
  logic [COLUMN_BITS-1:0] column;
  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic stripe_copy;
  logic last_column;
  logic credit_ok;
  logic issue_real;
  logic issue_flush;
  logic [2:0] flush_count;
  logic flush_copy;
  logic [CREDIT_BITS-1:0] committed;
  logic [CREDIT_BITS-1:0] need;

  // issue stage
  logic issued_valid;
  logic issued_flush;
  logic issued_copy;
  logic [WINDOW_ROWS-1:0] keep_a;
  logic [WINDOW_ROWS-1:0] keep_b;
  logic [STRIPE_ROWS-1:0] codes_a;
  logic [STRIPE_ROWS-1:0] codes_b;
  logic [WINDOW_ROWS*PIXEL_BITS-1:0] window_a;
  logic [WINDOW_ROWS*PIXEL_BITS-1:0] window_b;

  // close queue
  logic close_bits [CLOSE_DEPTH];
  logic [CLOSE_INDEX_BITS-1:0] close_write;
  logic [CLOSE_INDEX_BITS-1:0] close_read;
  logic [CLOSE_INDEX_BITS:0] close_count;
  logic close_known;
  logic stripe_ends;

  // descriptor queue
  logic [DESCRIPTOR_BITS-1:0] descriptor_slot [2];
  logic [1:0] descriptor_count;
  logic descriptor_write;
  logic descriptor_read;
  logic descriptor_write_slot;
  logic descriptor_read_slot;

  // Admit a column while the report FIFO can take all its records
  assign stripe_copy = descriptor[STRIPE_LSB];
  assign last_column = column == 8'(COLUMNS - 1);
  assign credit_ok = last_column ? committed <= CREDIT_BITS'(REPORT_DEPTH - 2) : committed <= CREDIT_BITS'(REPORT_DEPTH - 1);

  // Hold a segment's last column until the decoder has closed the segment,
  // since only the close tells whether a flush or the next segment follows
  assign close_known = close_count != '0;
  assign stripe_ends = close_bits[close_read];
  assign issue_real = reader_active && configured[stripe_copy] && credit_ok && (!last_column || close_known);
  assign issue_flush = !issue_real && flush_count != 3'd0;
  assign reader_issue_last = issue_real && last_column;

  assign read_ce = issue_real;
  assign read_addr = column;
  assign reader_set = !write_set;

  // Count FIFO entries plus the records that issued columns still owe. A column owes
  // one record, column 255 also its segment record, and a column without one returns it.
  assign need = issue_real ? (last_column ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
    end else begin
      committed <= committed + need - CREDIT_BITS'(column_dropped) - CREDIT_BITS'(report_pop);
    end
  end

  // Step through the set, then flush after a stripe when idle
  always_ff @(posedge clk) begin
    if (rst) begin
      reader_active <= 1'b0;
      column <= '0;
      flush_count <= '0;
    end else begin
      if (issue_real) begin
        column <= column + 8'd1;
        flush_count <= '0;
        if (last_column && stripe_ends) begin
          flush_count <= 3'(FLUSH_COLUMNS);
        end
      end else if (issue_flush) begin
        flush_count <= flush_count - 3'd1;
      end
      if (!reader_active || reader_issue_last) begin
        reader_active <= swap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      descriptor <= swap_descriptor;
    end
    if (reader_issue_last) begin
      flush_copy <= stripe_copy;
    end
  end

  // Keep the closes in order; the decoder's credit bounds them to CLOSE_DEPTH
  always_ff @(posedge clk) begin
    if (close_push) begin
      close_bits[close_write] <= close_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_write <= '0;
      close_read <= '0;
      close_count <= '0;
      close_pop <= 1'b0;
    end else begin
      close_write <= close_write + CLOSE_INDEX_BITS'(close_push);
      close_read <= close_read + CLOSE_INDEX_BITS'(reader_issue_last);
      close_count <= close_count + (CLOSE_INDEX_BITS+1)'(close_push) - (CLOSE_INDEX_BITS+1)'(reader_issue_last);
      close_pop <= reader_issue_last;
    end
  end

  // Carry the set and written bit with the read
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue_real || issue_flush;
    end
  end

  always_ff @(posedge clk) begin
    issued_flush <= issue_flush;
    issued_copy <= issue_real ? stripe_copy : flush_copy;
  end

  // Keep one select register a row, each loading 16 bits only
  always_ff @(posedge clk) begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      keep_a[r] <= issue_real && reader_written && !reader_set;
      keep_b[r] <= issue_real && reader_written && reader_set;
    end
    for (int i = 0; i < STRIPE_ROWS; i++) begin
      codes_a[i] <= issue_real && !reader_set;
      codes_b[i] <= issue_real && reader_set;
    end
  end

  // Register the read data at the centre
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= issued_valid;
    end
  end

  assign window_a = {halo_rdata_a[HALO_WORD_BITS-1:HALO_HALF_BITS], stripe_rdata_a, halo_rdata_a[HALO_HALF_BITS-1:0]};
  assign window_b = {halo_rdata_b[HALO_WORD_BITS-1:HALO_HALF_BITS], stripe_rdata_b, halo_rdata_b[HALO_HALF_BITS-1:0]};

  always_ff @(posedge clk) begin
    col_flush <= issued_flush;
    col_copy <= issued_copy;
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      col_window[r*PIXEL_BITS +: PIXEL_BITS] <= (window_a[r*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{keep_a[r]}})
                                              | (window_b[r*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{keep_b[r]}});
    end
    for (int i = 0; i < STRIPE_ROWS; i++) begin
      col_codes[i*CODE_BITS +: CODE_BITS] <= (code_rdata_a[i*CODE_BITS +: CODE_BITS] & {CODE_BITS{codes_a[i]}})
                                           | (code_rdata_b[i*CODE_BITS +: CODE_BITS] & {CODE_BITS{codes_b[i]}});
    end
  end

  // Pass each segment's descriptor to the flag reduction, with its stripe-end
  // bit set from the close when its last column issues. That segment's entry
  // is the one written before the last write, since the next swap comes with
  // this last column at the earliest.
  assign descriptor_write = swap;
  assign descriptor_read = descriptor_pop;
  assign descriptor_valid = descriptor_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_count <= 2'd0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_write) - 2'(descriptor_read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write_slot <= 1'b0;
      descriptor_read_slot <= 1'b0;
    end else begin
      descriptor_write_slot <= descriptor_write_slot ^ descriptor_write;
      descriptor_read_slot <= descriptor_read_slot ^ descriptor_read;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_write) begin
      descriptor_slot[descriptor_write_slot] <= swap_descriptor;
    end
    if (reader_issue_last) begin
      descriptor_slot[!descriptor_write_slot][0] <= stripe_ends;
    end
  end

  assign descriptor_head = descriptor_slot[descriptor_read_slot];

endmodule
