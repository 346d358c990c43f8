// Flag reduction and report FIFO
module dsv_flag_reduce
  import dsv_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 28
) (
  input  logic clk,
  input  logic rst,

  // tile flags
  input  logic [TILES-1:0] flag_valid,
  input  logic [TILES-1:0][LANES-1:0] flag_under,
  input  logic [TILES-1:0][LANES-1:0] flag_over,

  // segment descriptors
  input  logic descriptor_valid,
  input  logic [DESCRIPTOR_BITS-1:0] descriptor_head,
  output logic descriptor_pop,

  // credit and stripe completion
  output logic column_dropped,
  output logic report_pop,
  output logic stripe_done,

  // report port
  output logic report_valid,
  output logic [63:0] report_data,
  input  logic report_ready
);

  localparam int COUNT_BITS = 13;
  localparam int POPCOUNT_BITS = $clog2(STRIPE_ROWS) + 1;
  localparam int FIFO_INDEX_BITS = $clog2(REPORT_DEPTH);

  // flag stages
  logic flags_valid;
  logic [STRIPE_ROWS-1:0] flags_under;
  logic [STRIPE_ROWS-1:0] flags_over;
  logic column_valid;
  logic [STRIPE_ROWS-1:0] column_under;
  logic [STRIPE_ROWS-1:0] column_over;
  logic [POPCOUNT_BITS-1:0] under_ones;
  logic [POPCOUNT_BITS-1:0] over_ones;
  logic [POPCOUNT_BITS-1:0] column_under_count;
  logic [POPCOUNT_BITS-1:0] column_over_count;
  logic column_flagged;

  // segment counts
  logic [COLUMN_BITS-1:0] column;
  logic [COUNT_BITS-1:0] under_count;
  logic [COUNT_BITS-1:0] over_count;
  logic [COLUMN_BITS:0] flagged_count;
  logic [COUNT_BITS-1:0] under_total;
  logic [COUNT_BITS-1:0] over_total;
  logic [COLUMN_BITS:0] flagged_total;
  logic segment_end;
  logic column_push;
  logic segment_push;
  logic [63:0] column_record;
  logic [63:0] segment_record;
  logic [9:0] stripe;
  logic [7:0] segment;
  logic [8:0] drops;

  // report FIFO
  logic [63:0] fifo_memory [REPORT_DEPTH];
  logic [FIFO_INDEX_BITS-1:0] fifo_write;
  logic [FIFO_INDEX_BITS-1:0] fifo_second;
  logic [FIFO_INDEX_BITS-1:0] fifo_read;
  logic [FIFO_INDEX_BITS:0] fifo_count;
  logic output_load;

  // Register the tile flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= flag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flags_under <= flag_under;
    flags_over <= flag_over;
  end

  // Count the flags of a column
  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= flags_valid;
    end
  end

  always_comb begin
    under_ones = '0;
    over_ones = '0;
    for (int i = 0; i < STRIPE_ROWS; i++) begin
      under_ones = under_ones + POPCOUNT_BITS'(flags_under[i]);
      over_ones = over_ones + POPCOUNT_BITS'(flags_over[i]);
    end
  end

  always_ff @(posedge clk) begin
    column_under <= flags_under;
    column_over <= flags_over;
    column_under_count <= under_ones;
    column_over_count <= over_ones;
    column_flagged <= (flags_under | flags_over) != '0;
  end

  // Accumulate the segment
  assign stripe = descriptor_head[DESCRIPTOR_BITS-1 -: 10];
  assign segment = descriptor_head[DESCRIPTOR_BITS-11 -: 8];
  assign drops = descriptor_head[9:1];
  assign segment_end = column == 8'(COLUMNS - 1);
  assign under_total = under_count + COUNT_BITS'(column_under_count);
  assign over_total = over_count + COUNT_BITS'(column_over_count);
  assign flagged_total = flagged_count + (COLUMN_BITS+1)'(column_flagged);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      under_count <= '0;
      over_count <= '0;
      flagged_count <= '0;
    end else if (column_valid) begin
      column <= column + 8'd1;
      if (segment_end) begin
        under_count <= '0;
        over_count <= '0;
        flagged_count <= '0;
      end else begin
        under_count <= under_total;
        over_count <= over_total;
        flagged_count <= flagged_total;
      end
    end
  end

  // Write a column record for all but the 256th flagged column
  assign column_push = column_valid && column_flagged && flagged_count != (COLUMN_BITS+1)'(COLUMNS - 1);
  assign segment_push = column_valid && segment_end;
  assign column_record = {RECORD_COLUMN, stripe, segment, column, 4'd0, column_over, column_under};
  assign segment_record = {RECORD_SEGMENT, stripe, segment, under_total, over_total, flagged_total, drops};
  assign column_dropped = column_valid && !column_push;
  assign descriptor_pop = segment_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= segment_push && descriptor_head[0];
    end
  end

  // Write both records in one cycle when needed
  assign fifo_second = fifo_write + FIFO_INDEX_BITS'(column_push);

  always_ff @(posedge clk) begin
    if (column_push) begin
      fifo_memory[fifo_write] <= column_record;
    end
    if (segment_push) begin
      fifo_memory[fifo_second] <= segment_record;
    end
  end

  // Refill the output register
  assign report_pop = report_valid && report_ready;
  assign output_load = fifo_count != '0 && (!report_valid || report_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      report_valid <= 1'b0;
    end else begin
      fifo_write <= fifo_write + FIFO_INDEX_BITS'(column_push) + FIFO_INDEX_BITS'(segment_push);
      fifo_read <= fifo_read + FIFO_INDEX_BITS'(output_load);
      fifo_count <= fifo_count + (FIFO_INDEX_BITS+1)'(column_push) + (FIFO_INDEX_BITS+1)'(segment_push) - (FIFO_INDEX_BITS+1)'(output_load);
      if (output_load) begin
        report_valid <= 1'b1;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      report_data <= fifo_memory[fifo_read];
    end
  end

endmodule
