// Tile configuration copies
module dsv_tile_config
  import dsv_pkg::*;
#(
  parameter int KERNEL_READS = 1,
  parameter int WINDOW_READS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic write_valid,
  input  logic write_copy,
  input  logic [CFG_ADDR_BITS-1:0] write_addr,
  input  logic [CFG_DATA_BITS-1:0] write_data,

  input  logic [KERNEL_READS-1:0] kernel_copy,
  output logic [KERNEL_READS-1:0][KERNEL_BITS-1:0] kernel,

  input  logic [WINDOW_READS-1:0] window_copy,
  input  logic [WINDOW_READS-1:0][CODE_BITS-1:0] window_code,
  output logic [WINDOW_READS-1:0][PIXEL_BITS-1:0] window_low,
  output logic [WINDOW_READS-1:0][PIXEL_BITS-1:0] window_high
);

  localparam int COPIES = 2;

  logic kernel_write;
  logic [CODES-1:0] window_write;
  wire [KERNEL_BITS-1:0] copy_kernel [COPIES];
  wire [PIXEL_BITS-1:0] copy_low [COPIES][CODES];
  wire [PIXEL_BITS-1:0] copy_high [COPIES][CODES];

  // Decode the entry
  assign kernel_write = write_addr == CFG_ADDR_BITS'(CFG_KERNEL_ADDR);

  for (genvar code = 0; code < CODES; code++) begin : g_decode
    assign window_write[code] = write_addr == CFG_ADDR_BITS'(code);
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic copy_enable;
    logic copy_clk;
    logic [KERNEL_BITS-1:0] kernel_value;
    logic [PIXEL_BITS-1:0] low [CODES];
    logic [PIXEL_BITS-1:0] high [CODES];

    // Gate the copy
    assign copy_enable = (write_valid && write_copy == 1'(copy)) || rst;

    dsv_clock_gate u_gate (
      .clk(clk),
      .enable(copy_enable),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    // Write the addressed entry
    // The address alone selects the entry, because the gate runs this clock
    // only for writes to this copy and for reset.
    always_ff @(posedge copy_clk) begin
      if (rst) begin
        kernel_value <= '0;
        for (int code = 0; code < CODES; code++) begin
          low[code] <= '0;
          high[code] <= '1;
        end
      end else begin
        if (kernel_write) begin
          kernel_value <= write_data;
        end
        for (int code = 0; code < CODES; code++) begin
          if (window_write[code]) begin
            low[code] <= write_data[PIXEL_BITS-1:0];
            high[code] <= write_data[WINDOW_BITS-1:PIXEL_BITS];
          end
        end
      end
    end

    assign copy_kernel[copy] = kernel_value;

    for (genvar code = 0; code < CODES; code++) begin : g_entry
      assign copy_low[copy][code] = low[code];
      assign copy_high[copy][code] = high[code];
    end
  end

  // Read the kernels
  for (genvar port = 0; port < KERNEL_READS; port++) begin : g_kernel_read
    assign kernel[port] = copy_kernel[kernel_copy[port]];
  end

  // Read the windows
  for (genvar port = 0; port < WINDOW_READS; port++) begin : g_window_read
    assign window_low[port] = copy_low[window_copy[port]][window_code[port]];
    assign window_high[port] = copy_high[window_copy[port]][window_code[port]];
  end

endmodule
