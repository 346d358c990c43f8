// Window compare of one lane
module dsv_tile_compare
  import dsv_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [PIXEL_BITS-1:0] in_value,
  input  logic [PIXEL_BITS-1:0] low,
  input  logic [PIXEL_BITS-1:0] high,

  output logic out_valid,
  output logic out_under,
  output logic out_over
);

  // Valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Compare with the pass window
  always_ff @(posedge clk) begin
    out_under <= in_value < low;
    out_over <= in_value > high;
  end

endmodule
