// Convolution tile
module dsv_tile
  import dsv_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic col_valid,
  input  logic col_flush,
  input  logic col_copy,
  input  logic [TILE_PIXEL_BITS-1:0] col_pixels,
  input  logic [TILE_CODE_BITS-1:0] col_codes,

  input  logic cfg_valid,
  input  logic cfg_copy,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,

  output logic flag_valid,
  output logic [LANES-1:0] flag_under,
  output logic [LANES-1:0] flag_over,

  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int SPAN = 2 * TAPS - 1;

  logic reset;

  logic column_valid;
  logic column_flush;
  logic column_copy;
  logic [TILE_PIXEL_BITS-1:0] column_pixels;
  logic [TILE_CODE_BITS-1:0] column_codes;

  logic config_valid;
  logic config_copy;
  logic [CFG_ADDR_BITS-1:0] config_addr;
  logic [CFG_DATA_BITS-1:0] config_data;

  logic [LANES-1:0] vertical_kernel_copy;
  logic [LANES-1:0][KERNEL_BITS-1:0] vertical_kernel;
  logic [LANES-1:0] horizontal_kernel_copy;
  logic [LANES-1:0][KERNEL_BITS-1:0] horizontal_kernel;
  logic [LANES-1:0] window_copy;
  logic [LANES-1:0][CODE_BITS-1:0] window_code;
  logic [LANES-1:0][PIXEL_BITS-1:0] window_low;
  logic [LANES-1:0][PIXEL_BITS-1:0] window_high;
  logic [LANES-1:0] compare_valid;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Register the inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      column_valid <= col_valid;
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_flush <= col_flush;
    column_copy <= col_copy;
    column_pixels <= col_pixels;
    column_codes <= col_codes;
    config_copy <= cfg_copy;
    config_addr <= cfg_addr;
    config_data <= cfg_data;
  end

  // Configuration copies
  dsv_tile_config #(
    .KERNEL_READS(2 * LANES),
    .WINDOW_READS(LANES)
  ) u_config (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .write_valid(config_valid),
    .write_copy(config_copy),
    .write_addr(config_addr),
    .write_data(config_data),
    .kernel_copy({horizontal_kernel_copy, vertical_kernel_copy}),
    .kernel({horizontal_kernel, vertical_kernel}),
    .window_copy(window_copy),
    .window_code(window_code),
    .window_low(window_low),
    .window_high(window_high)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_enable;
    logic lane_clk;
    logic [SPAN-1:0][PIXEL_BITS-1:0] rows;

    logic vertical_busy;
    logic vertical_valid;
    logic vertical_flush;
    logic vertical_copy;
    logic [CODE_BITS-1:0] vertical_code;
    logic [PIXEL_BITS-1:0] vertical_value;

    logic window_busy;
    logic window_valid;
    logic window_centre_copy;
    logic [CODE_BITS-1:0] window_centre_code;
    logic [SPAN-1:0][PIXEL_BITS-1:0] window_values;

    logic horizontal_busy;
    logic horizontal_valid;
    logic [PIXEL_BITS-1:0] horizontal_value;

    logic compare_under;
    logic compare_over;
    logic under;
    logic over;

    // Gate the lane while nothing in it is valid
    // The flag output counts as part of the lane, so the flags of the last
    // column are cleared after their cycle. The live bits of the window stay
    // out of the enable, because the window changes only with a vertical result.
    assign lane_enable = reset
                      || column_valid
                      || vertical_busy
                      || window_busy
                      || horizontal_busy
                      || compare_valid[lane]
                      || flag_valid;

    dsv_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    // Select the window rows of the lane
    assign rows = column_pixels[lane*PIXEL_BITS +: SPAN*PIXEL_BITS];

    // Vertical pass
    dsv_tile_vertical u_vertical (
      .clk(lane_clk),
      .rst(reset),
      .in_valid(column_valid),
      .in_flush(column_flush),
      .in_copy(column_copy),
      .in_code(column_codes[lane*CODE_BITS +: CODE_BITS]),
      .in_pixels(rows),
      .kernel_copy(vertical_kernel_copy[lane]),
      .kernel(vertical_kernel[lane]),
      .busy(vertical_busy),
      .out_valid(vertical_valid),
      .out_flush(vertical_flush),
      .out_copy(vertical_copy),
      .out_code(vertical_code),
      .out_value(vertical_value)
    );

    // Nine-column window
    dsv_tile_window u_window (
      .clk(lane_clk),
      .rst(reset),
      .in_valid(vertical_valid),
      .in_flush(vertical_flush),
      .in_copy(vertical_copy),
      .in_code(vertical_code),
      .in_value(vertical_value),
      .busy(window_busy),
      .out_valid(window_valid),
      .out_copy(window_centre_copy),
      .out_code(window_centre_code),
      .out_values(window_values)
    );

    // Horizontal pass
    dsv_tile_horizontal u_horizontal (
      .clk(lane_clk),
      .rst(reset),
      .in_valid(window_valid),
      .in_copy(window_centre_copy),
      .in_code(window_centre_code),
      .in_values(window_values),
      .kernel_copy(horizontal_kernel_copy[lane]),
      .kernel(horizontal_kernel[lane]),
      .busy(horizontal_busy),
      .out_valid(horizontal_valid),
      .out_copy(window_copy[lane]),
      .out_code(window_code[lane]),
      .out_value(horizontal_value)
    );

    // Window compare
    dsv_tile_compare u_compare (
      .clk(lane_clk),
      .rst(reset),
      .in_valid(horizontal_valid),
      .in_value(horizontal_value),
      .low(window_low[lane]),
      .high(window_high[lane]),
      .out_valid(compare_valid[lane]),
      .out_under(compare_under),
      .out_over(compare_over)
    );

    // Register the lane flags
    // Flags are held at zero while flag_valid is low.
    always_ff @(posedge lane_clk) begin
      if (reset) begin
        under <= 1'b0;
        over <= 1'b0;
      end else begin
        under <= compare_valid[lane] && compare_under;
        over <= compare_valid[lane] && compare_over;
      end
    end

    assign flag_under[lane] = under;
    assign flag_over[lane] = over;
  end

  // Register the flag valid
  // Every lane sees the same columns in the same cycles, so lane 0 stands
  // for the tile.
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= compare_valid[0];
    end
  end

  // Tie off the scan outputs
  // The flow stitches the chains and drives these pins after synthesis.
  assign scan_out = '0;

endmodule
