// Buffer set control
module dsv_buffer_ctrl
  import dsv_pkg::*;
#(
  parameter int DESCRIPTOR_BITS = 28
) (
  input  logic clk,
  input  logic rst,

  // writers
  input  logic raster_end_now,
  input  logic [DESCRIPTOR_BITS-1:0] raster_descriptor,
  input  logic codes_end_now,
  output logic write_set,
  output logic raster_done,
  output logic codes_done,
  output logic clear_valid,
  output logic clear_set,

  // reader
  input  logic reader_active,
  input  logic reader_issue_last,
  output logic swap,
  output logic [DESCRIPTOR_BITS-1:0] swap_descriptor,

  // buffer requests
  input  logic raster_ce,
  input  logic raster_we,
  input  logic [COLUMN_BITS-1:0] raster_addr,
  input  logic code_write,
  input  logic [COLUMN_BITS-1:0] code_addr,
  input  logic read_ce,
  input  logic [COLUMN_BITS-1:0] read_addr,

  // macro controls, index 0 for set A and 1 for set B
  output logic [1:0] pixel_ce,
  output logic [1:0] pixel_we,
  output logic [1:0][COLUMN_BITS-1:0] pixel_addr,
  output logic [1:0] code_ce,
  output logic [1:0] code_we,
  output logic [1:0][COLUMN_BITS-1:0] code_addr_set
);

  logic readable;
  logic [DESCRIPTOR_BITS-1:0] descriptor;

  // Swap when the written set is complete and the reader is free
  assign readable = (raster_done || raster_end_now) && (codes_done || codes_end_now);
  assign swap = readable && (!reader_active || reader_issue_last);
  assign swap_descriptor = raster_done ? descriptor : raster_descriptor;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_set <= 1'b0;
      raster_done <= 1'b0;
      codes_done <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= swap;
      if (swap) begin
        write_set <= !write_set;
        raster_done <= 1'b0;
        codes_done <= 1'b0;
      end else begin
        if (raster_end_now) begin
          raster_done <= 1'b1;
        end
        if (codes_end_now) begin
          codes_done <= 1'b1;
        end
      end
    end
  end

  // Keep the descriptor of a finished set
  always_ff @(posedge clk) begin
    if (raster_end_now) begin
      descriptor <= raster_descriptor;
    end
  end

  // Register the clear of the set handed back, since it fans out to 256 bits
  always_ff @(posedge clk) begin
    if (swap) begin
      clear_set <= !write_set;
    end
  end

  // Route each macro to its owner
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (write_set == s[0]) begin
        pixel_ce[s] = raster_ce;
        pixel_we[s] = raster_we;
        pixel_addr[s] = raster_addr;
        code_ce[s] = code_write;
        code_we[s] = code_write;
        code_addr_set[s] = code_addr;
      end else begin
        pixel_ce[s] = read_ce;
        pixel_we[s] = 1'b0;
        pixel_addr[s] = read_addr;
        code_ce[s] = read_ce;
        code_we[s] = 1'b0;
        code_addr_set[s] = read_addr;
      end
    end
  end

endmodule
