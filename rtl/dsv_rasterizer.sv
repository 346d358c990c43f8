// Shot rasterizer
module dsv_rasterizer
  import dsv_pkg::*;
#(
  parameter int ENTRY_BITS = 44,
  parameter int DESCRIPTOR_BITS = 28
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // queue from the decoder
  input  logic queue_valid,
  input  logic [ENTRY_BITS-1:0] queue_entry,
  output logic queue_pop,

  // buffer control
  input  logic write_set,
  input  logic raster_hold,
  input  logic clear_valid,
  input  logic clear_set,
  output logic end_now,
  output logic [DESCRIPTOR_BITS-1:0] end_descriptor,

  // written bit for the reader
  input  logic reader_set,
  input  logic [COLUMN_BITS-1:0] reader_column,
  output logic reader_written,

  // buffer access
  output logic sram_ce,
  output logic sram_we,
  output logic [COLUMN_BITS-1:0] sram_addr,
  output logic [STRIPE_WORD_BITS-1:0] stripe_wdata,
  output logic [HALO_WORD_BITS-1:0] halo_wdata,
  input  logic [STRIPE_WORD_BITS-1:0] stripe_rdata_a,
  input  logic [STRIPE_WORD_BITS-1:0] stripe_rdata_b,
  input  logic [HALO_WORD_BITS-1:0] halo_rdata_a,
  input  logic [HALO_WORD_BITS-1:0] halo_rdata_b
);

  localparam int DOSE_BITS = 8;
  localparam int ROW_DOSE_BITS = DOSE_BITS + 3;
  localparam int CONTRIBUTION_BITS = 12;
  localparam int PREFIX_LEVELS = $clog2(CONTRIBUTION_BITS);
  localparam int WINDOW_WORD_BITS = WINDOW_ROWS * PIXEL_BITS;
  localparam int HALO_HALF_BITS = HALO_ROWS * PIXEL_BITS;

  // clock gate
  logic gate_enable;
  logic gated_clk;

  // entry stage
  logic entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic entry_free;
  logic [9:0] x0;
  logic [10:0] x1;
  logic [9:0] x_end;
  logic [6:0] y0;
  logic [6:0] y1;
  logic [DOSE_BITS-1:0] dose;
  logic [2:0] row_cover [WINDOW_ROWS];

  // prepared stage
  logic prepared_valid;
  logic prepared_end;
  logic [DESCRIPTOR_BITS-1:0] prepared_descriptor;
  logic [COLUMN_BITS-1:0] prepared_first;
  logic [COLUMN_BITS-1:0] prepared_last;
  logic [1:0] prepared_first_fraction;
  logic [1:0] prepared_last_fraction;
  logic [ROW_DOSE_BITS-1:0] prepared_row_dose [WINDOW_ROWS];
  logic prepared_free;
  logic prepared_take;
  logic prepared_shot;
  logic prepared_end_valid;

  // render engine
  logic engine_valid;
  logic engine_write_phase;
  logic [COLUMN_BITS-1:0] engine_column;
  logic [COLUMN_BITS-1:0] engine_last;
  logic engine_at_first;
  logic engine_at_last;
  logic [1:0] engine_first_fraction;
  logic [1:0] engine_last_fraction;
  logic [ROW_DOSE_BITS-1:0] engine_row_dose [WINDOW_ROWS];
  logic engine_end_follows;
  logic [DESCRIPTOR_BITS-1:0] engine_descriptor;
  logic read_active;
  logic write_active;
  logic finish;
  logic engine_free;
  logic load;
  logic end_from_prepared;
  logic [COLUMN_BITS-1:0] next_column;
  logic [2:0] cover_high;
  logic [2:0] cover_low;
  logic [2:0] column_cover;

  // read-modify-write
  logic [CONTRIBUTION_BITS-1:0] contribution [WINDOW_ROWS];
  logic [WINDOW_ROWS-1:0] keep_a;
  logic [WINDOW_ROWS-1:0] keep_b;
  logic [WINDOW_WORD_BITS-1:0] window_a;
  logic [WINDOW_WORD_BITS-1:0] window_b;
  logic [WINDOW_WORD_BITS-1:0] window_sum;

  // written-column vectors
  logic [COLUMNS-1:0] written [2];
  logic sampled_written;

  // Gate the clock while idle
  assign gate_enable = entry_valid || prepared_valid || engine_valid || queue_valid || rst;

  dsv_clock_gate u_idle_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Take queue entries
  assign entry_free = !entry_valid || prepared_free;
  assign queue_pop = queue_valid && entry_free;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (entry_free) begin
      entry_valid <= queue_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      entry <= queue_entry;
    end
  end

  // Cover the window rows
  assign x0 = entry[42:33];
  assign x1 = entry[32:22];
  assign y0 = entry[21:15];
  assign y1 = entry[14:8];
  assign dose = entry[7:0];
  assign x_end = 10'(x1 - 11'd1);

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      logic [6:0] row_top;
      logic [6:0] row_bottom;
      logic [6:0] cover_top;
      logic [6:0] cover_bottom;
      row_top = 7'(4 * r);
      row_bottom = 7'(4 * r + 4);
      cover_top = (y0 > row_top) ? y0 : row_top;
      cover_bottom = (y1 < row_bottom) ? y1 : row_bottom;
      if (cover_bottom > cover_top) begin
        row_cover[r] = 3'(cover_bottom - cover_top);
      end else begin
        row_cover[r] = 3'd0;
      end
    end
  end

  // Prepare the next entry
  assign prepared_free = !prepared_valid || prepared_take;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      prepared_valid <= 1'b0;
    end else if (prepared_free) begin
      prepared_valid <= entry_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prepared_free && entry_valid) begin
      prepared_end <= entry[ENTRY_BITS-1];
      prepared_descriptor <= entry[DESCRIPTOR_BITS-1:0];
      prepared_first <= x0[9:2];
      prepared_last <= x_end[9:2];
      prepared_first_fraction <= x0[1:0];
      prepared_last_fraction <= x_end[1:0];
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        prepared_row_dose[r] <= ROW_DOSE_BITS'(row_cover[r]) * ROW_DOSE_BITS'(dose);
      end
    end
  end

  assign prepared_shot = prepared_valid && !prepared_end;
  assign prepared_end_valid = prepared_valid && prepared_end;

  // Step the engine
  assign read_active = engine_valid && !engine_write_phase && !raster_hold;
  assign write_active = engine_valid && engine_write_phase;
  assign finish = write_active && engine_at_last;
  assign engine_free = !engine_valid || finish;
  assign load = engine_free && prepared_shot;

  // Attach an END to the shot ahead of it, or close an empty set
  assign end_from_prepared = prepared_end_valid && (engine_valid ? !engine_end_follows : !raster_hold);
  assign end_now = (finish && engine_end_follows) || (end_from_prepared && (finish || !engine_valid));
  assign end_descriptor = engine_end_follows ? engine_descriptor : prepared_descriptor;
  assign prepared_take = load || end_from_prepared;

  assign next_column = engine_column + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
      engine_write_phase <= 1'b0;
      engine_end_follows <= 1'b0;
    end else if (load) begin
      engine_valid <= 1'b1;
      engine_write_phase <= 1'b0;
      engine_end_follows <= 1'b0;
    end else if (finish) begin
      engine_valid <= 1'b0;
      engine_write_phase <= 1'b0;
      engine_end_follows <= 1'b0;
    end else begin
      if (read_active) begin
        engine_write_phase <= 1'b1;
      end
      if (write_active) begin
        engine_write_phase <= 1'b0;
      end
      if (end_from_prepared && engine_valid) begin
        engine_end_follows <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      engine_column <= prepared_first;
      engine_last <= prepared_last;
      engine_at_first <= 1'b1;
      engine_at_last <= prepared_first == prepared_last;
      engine_first_fraction <= prepared_first_fraction;
      engine_last_fraction <= prepared_last_fraction;
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        engine_row_dose[r] <= prepared_row_dose[r];
      end
    end else if (write_active) begin
      engine_column <= next_column;
      engine_at_first <= 1'b0;
      engine_at_last <= next_column == engine_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (end_from_prepared && engine_valid && !finish) begin
      engine_descriptor <= prepared_descriptor;
    end
  end

  // Cover the current column
  assign cover_high = engine_at_last ? 3'(engine_last_fraction) + 3'd1 : 3'd4;
  assign cover_low = engine_at_first ? 3'(engine_first_fraction) : 3'd0;
  assign column_cover = cover_high - cover_low;

  // Sample the written bit with the read. The clear of a set handed back lands one
  // cycle after the swap, so a sample in that cycle is masked.
  assign sampled_written = written[write_set][engine_column] && !clear_valid;

  // Keep one select register a row, each loading 16 bits only
  always_ff @(posedge gated_clk) begin
    if (read_active) begin
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        keep_a[r] <= sampled_written && !write_set;
        keep_b[r] <= sampled_written && write_set;
        contribution[r] <= CONTRIBUTION_BITS'(engine_row_dose[r]) * CONTRIBUTION_BITS'(column_cover);
      end
    end
  end

  // Read, then write back the saturated sums
  assign sram_ce = read_active || write_active;
  assign sram_we = write_active;
  assign sram_addr = engine_column;

  assign window_a = {halo_rdata_a[HALO_WORD_BITS-1:HALO_HALF_BITS], stripe_rdata_a, halo_rdata_a[HALO_HALF_BITS-1:0]};
  assign window_b = {halo_rdata_b[HALO_WORD_BITS-1:HALO_HALF_BITS], stripe_rdata_b, halo_rdata_b[HALO_HALF_BITS-1:0]};

  // Add with a parallel prefix carry and a carry select on the top four bits
  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      logic [PIXEL_BITS-1:0] old_pixel;
      logic [CONTRIBUTION_BITS-1:0] generate_bits;
      logic [CONTRIBUTION_BITS-1:0] propagate_bits;
      logic [CONTRIBUTION_BITS-1:0] group_generate;
      logic [CONTRIBUTION_BITS-1:0] group_propagate;
      logic [CONTRIBUTION_BITS-1:0] carry;
      logic [CONTRIBUTION_BITS-1:0] low_sum;
      logic low_carry;
      logic [PIXEL_BITS-CONTRIBUTION_BITS-1:0] high_old;
      logic [PIXEL_BITS-CONTRIBUTION_BITS-1:0] high_next;
      logic high_full;

      // Select the old pixel, zero when the column is unwritten
      old_pixel = (window_a[r*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{keep_a[r]}}) | (window_b[r*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{keep_b[r]}});

      // Combine carries over doubling spans
      generate_bits = old_pixel[CONTRIBUTION_BITS-1:0] & contribution[r];
      propagate_bits = old_pixel[CONTRIBUTION_BITS-1:0] ^ contribution[r];
      group_generate = generate_bits;
      group_propagate = propagate_bits;
      for (int level = 0; level < PREFIX_LEVELS; level++) begin
        for (int i = CONTRIBUTION_BITS - 1; i > 0; i--) begin
          if (i >= (1 << level)) begin
            group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-(1<<level)]);
            group_propagate[i] = group_propagate[i] & group_propagate[i-(1<<level)];
          end
        end
      end
      carry = {group_generate[CONTRIBUTION_BITS-2:0], 1'b0};
      low_sum = propagate_bits ^ carry;
      low_carry = group_generate[CONTRIBUTION_BITS-1];

      // Increment the top bits ahead of the carry and saturate
      high_old = old_pixel[PIXEL_BITS-1:CONTRIBUTION_BITS];
      high_full = &high_old;
      high_next = high_full ? high_old : high_old + 1'b1;
      window_sum[r*PIXEL_BITS +: PIXEL_BITS] = {low_carry ? high_next : high_old,
                                                low_sum | {CONTRIBUTION_BITS{low_carry && high_full}}};
    end
  end

  assign halo_wdata = {window_sum[WINDOW_WORD_BITS-1 -: HALO_HALF_BITS], window_sum[HALO_HALF_BITS-1:0]};
  assign stripe_wdata = window_sum[HALO_HALF_BITS +: STRIPE_WORD_BITS];

  // Mark written columns and clear a set handed back
  always_ff @(posedge clk) begin
    if (rst) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      if (clear_valid) begin
        written[clear_set] <= '0;
      end
      if (write_active) begin
        written[write_set][engine_column] <= 1'b1;
      end
    end
  end

  assign reader_written = written[reader_set][reader_column];

endmodule
