// Asity-DSV top level
module dsv_top
  import dsv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic shot_valid,
  input  logic [63:0] shot_data,
  output logic shot_ready,

  input  logic target_valid,
  input  logic [63:0] target_data,
  output logic target_ready,

  output logic report_valid,
  output logic [63:0] report_data,
  input  logic report_ready,

  input  logic [255:0] defl_in,
  output logic [255:0] defl_out
);

  localparam int ENTRY_BITS = 44;
  localparam int DESCRIPTOR_BITS = 28;

  logic rst;

  // port registers
  logic shot_ready_q;
  logic target_ready_q;
  logic report_valid_q;

  // decoder
  logic queue_valid;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic queue_pop;
  logic cfg_valid;
  logic cfg_copy;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  logic [1:0] configured;
  logic stripe_done;
  logic close_push;
  logic close_last;
  logic close_pop;

  // buffer control
  logic write_set;
  logic raster_done;
  logic codes_done;
  logic clear_valid;
  logic clear_set;
  logic swap;
  logic [DESCRIPTOR_BITS-1:0] swap_descriptor;
  logic [1:0] pixel_ce;
  logic [1:0] pixel_we;
  logic [1:0][COLUMN_BITS-1:0] pixel_addr;
  logic [1:0] code_ce;
  logic [1:0] code_we;
  logic [1:0][COLUMN_BITS-1:0] code_addr_set;

  // rasterizer
  logic raster_end_now;
  logic [DESCRIPTOR_BITS-1:0] raster_descriptor;
  logic raster_ce;
  logic raster_we;
  logic [COLUMN_BITS-1:0] raster_addr;
  logic [STRIPE_WORD_BITS-1:0] stripe_wdata;
  logic [HALO_WORD_BITS-1:0] halo_wdata;

  // target writer
  logic codes_end_now;
  logic code_write;
  logic [COLUMN_BITS-1:0] code_addr;
  logic [CODE_WORD_BITS-1:0] code_wdata;

  // buffers, index 0 for set A and 1 for set B
  logic [1:0][STRIPE_WORD_BITS-1:0] stripe_rdata;
  logic [1:0][HALO_WORD_BITS-1:0] halo_rdata;
  logic [1:0][CODE_WORD_BITS-1:0] code_rdata;

  // reader
  logic reader_active;
  logic reader_issue_last;
  logic read_ce;
  logic [COLUMN_BITS-1:0] read_addr;
  logic reader_set;
  logic reader_written;
  logic column_dropped;
  logic report_pop;
  logic descriptor_valid;
  logic [DESCRIPTOR_BITS-1:0] descriptor_head;
  logic descriptor_pop;
  logic col_valid;
  logic col_flush;
  logic col_copy;
  logic [WINDOW_ROWS*PIXEL_BITS-1:0] col_window;
  logic [CODE_WORD_BITS-1:0] col_codes;

  // tiles
  logic [TILES-1:0][TILE_PIXEL_BITS-1:0] tile_pixels;
  logic [TILES-1:0][TILE_CODE_BITS-1:0] tile_codes;
  logic [TILES-1:0] flag_valid;
  logic [TILES-1:0][LANES-1:0] flag_under;
  logic [TILES-1:0][LANES-1:0] flag_over;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  // Synchronize the reset
  dsv_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  // Hold the handshakes low in reset
  assign shot_ready = shot_ready_q && !rst;
  assign target_ready = target_ready_q && !rst;
  assign report_valid = report_valid_q && !rst;

  // Tie the chains until scan insertion
  assign scan_out = '0;

  // Pass the deflection bus
  dsv_defl_pipe u_defl_pipe (
    .clk(clk),
    .defl_in(defl_in),
    .defl_out(defl_out)
  );

  // Decode the shot stream
  dsv_shot_decoder #(
    .ENTRY_BITS(ENTRY_BITS),
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_shot_decoder (
    .clk(clk),
    .rst(rst),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready_q),
    .queue_valid(queue_valid),
    .queue_entry(queue_entry),
    .queue_pop(queue_pop),
    .cfg_valid(cfg_valid),
    .cfg_copy(cfg_copy),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .configured(configured),
    .stripe_done(stripe_done),
    .close_push(close_push),
    .close_last(close_last),
    .close_pop(close_pop)
  );

  // Render shots
  dsv_rasterizer #(
    .ENTRY_BITS(ENTRY_BITS),
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_rasterizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_entry(queue_entry),
    .queue_pop(queue_pop),
    .write_set(write_set),
    .raster_hold(raster_done),
    .clear_valid(clear_valid),
    .clear_set(clear_set),
    .end_now(raster_end_now),
    .end_descriptor(raster_descriptor),
    .reader_set(reader_set),
    .reader_column(read_addr),
    .reader_written(reader_written),
    .sram_ce(raster_ce),
    .sram_we(raster_we),
    .sram_addr(raster_addr),
    .stripe_wdata(stripe_wdata),
    .halo_wdata(halo_wdata),
    .stripe_rdata_a(stripe_rdata[0]),
    .stripe_rdata_b(stripe_rdata[1]),
    .halo_rdata_a(halo_rdata[0]),
    .halo_rdata_b(halo_rdata[1])
  );

  // Write target codes
  dsv_target_writer u_target_writer (
    .clk(clk),
    .rst(rst),
    .target_valid(target_valid),
    .target_data(target_data),
    .target_ready(target_ready_q),
    .codes_done(codes_done),
    .codes_end_now(codes_end_now),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata)
  );

  // Own and swap the buffer sets
  dsv_buffer_ctrl #(
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_buffer_ctrl (
    .clk(clk),
    .rst(rst),
    .raster_end_now(raster_end_now),
    .raster_descriptor(raster_descriptor),
    .codes_end_now(codes_end_now),
    .write_set(write_set),
    .raster_done(raster_done),
    .codes_done(codes_done),
    .clear_valid(clear_valid),
    .clear_set(clear_set),
    .reader_active(reader_active),
    .reader_issue_last(reader_issue_last),
    .swap(swap),
    .swap_descriptor(swap_descriptor),
    .raster_ce(raster_ce),
    .raster_we(raster_we),
    .raster_addr(raster_addr),
    .code_write(code_write),
    .code_addr(code_addr),
    .read_ce(read_ce),
    .read_addr(read_addr),
    .pixel_ce(pixel_ce),
    .pixel_we(pixel_we),
    .pixel_addr(pixel_addr),
    .code_ce(code_ce),
    .code_we(code_we),
    .code_addr_set(code_addr_set)
  );

  // Buffer macros of sets A and B
  generate
    for (genvar s = 0; s < 2; s++) begin : g_set
      dsv_sram #(
        .WIDTH(STRIPE_WORD_BITS)
      ) u_stripe (
        .clk(clk),
        .ce(pixel_ce[s]),
        .we(pixel_we[s]),
        .addr(pixel_addr[s]),
        .wdata(stripe_wdata),
        .rdata(stripe_rdata[s])
      );

      dsv_sram #(
        .WIDTH(HALO_WORD_BITS)
      ) u_halo (
        .clk(clk),
        .ce(pixel_ce[s]),
        .we(pixel_we[s]),
        .addr(pixel_addr[s]),
        .wdata(halo_wdata),
        .rdata(halo_rdata[s])
      );

      dsv_sram #(
        .WIDTH(CODE_WORD_BITS)
      ) u_code (
        .clk(clk),
        .ce(code_ce[s]),
        .we(code_we[s]),
        .addr(code_addr_set[s]),
        .wdata(code_wdata),
        .rdata(code_rdata[s])
      );
    end
  endgenerate

  // Read columns into the centre register
  dsv_reader #(
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_reader (
    .clk(clk),
    .rst(rst),
    .write_set(write_set),
    .swap(swap),
    .swap_descriptor(swap_descriptor),
    .configured(configured),
    .reader_active(reader_active),
    .reader_issue_last(reader_issue_last),
    .close_push(close_push),
    .close_last(close_last),
    .close_pop(close_pop),
    .read_ce(read_ce),
    .read_addr(read_addr),
    .reader_set(reader_set),
    .reader_written(reader_written),
    .stripe_rdata_a(stripe_rdata[0]),
    .stripe_rdata_b(stripe_rdata[1]),
    .halo_rdata_a(halo_rdata[0]),
    .halo_rdata_b(halo_rdata[1]),
    .code_rdata_a(code_rdata[0]),
    .code_rdata_b(code_rdata[1]),
    .column_dropped(column_dropped),
    .report_pop(report_pop),
    .descriptor_valid(descriptor_valid),
    .descriptor_head(descriptor_head),
    .descriptor_pop(descriptor_pop),
    .col_valid(col_valid),
    .col_flush(col_flush),
    .col_copy(col_copy),
    .col_window(col_window),
    .col_codes(col_codes)
  );

  // Spread each column over the tiles
  dsv_distribution u_distribution (
    .col_window(col_window),
    .col_codes(col_codes),
    .tile_pixels(tile_pixels),
    .tile_codes(tile_codes)
  );

  // Convolution tiles
  generate
    for (genvar t = 0; t < TILES; t++) begin : g_tile
      dsv_tile u_tile (
        .clk(clk),
        .rst(rst),
        .col_valid(col_valid),
        .col_flush(col_flush),
        .col_copy(col_copy),
        .col_pixels(tile_pixels[t]),
        .col_codes(tile_codes[t]),
        .cfg_valid(cfg_valid),
        .cfg_copy(cfg_copy),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .flag_valid(flag_valid[t]),
        .flag_under(flag_under[t]),
        .flag_over(flag_over[t]),
        .scan_en(scan_en),
        .scan_in(scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out(tile_scan_out[t])
      );
    end
  endgenerate

  // Reduce the flags into records
  dsv_flag_reduce #(
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_flag_reduce (
    .clk(clk),
    .rst(rst),
    .flag_valid(flag_valid),
    .flag_under(flag_under),
    .flag_over(flag_over),
    .descriptor_valid(descriptor_valid),
    .descriptor_head(descriptor_head),
    .descriptor_pop(descriptor_pop),
    .column_dropped(column_dropped),
    .report_pop(report_pop),
    .stripe_done(stripe_done),
    .report_valid(report_valid_q),
    .report_data(report_data),
    .report_ready(report_ready)
  );

endmodule
