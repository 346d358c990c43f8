// Horizontal pass of one lane
module dsv_tile_horizontal
  import dsv_pkg::*;
#(
  localparam int SPAN = 2 * TAPS - 1
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_copy,
  input  logic [CODE_BITS-1:0] in_code,
  input  logic [SPAN-1:0][PIXEL_BITS-1:0] in_values,

  output logic kernel_copy,
  input  logic [KERNEL_BITS-1:0] kernel,

  output logic busy,
  output logic out_valid,
  output logic out_copy,
  output logic [CODE_BITS-1:0] out_code,
  output logic [PIXEL_BITS-1:0] out_value
);

  localparam int CENTRE = TAPS - 1;
  localparam int PAIR_BITS = PIXEL_BITS + 1;
  localparam int PRODUCT_BITS = PAIR_BITS + COEF_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 3;
  localparam int SHIFT = 8;
  localparam int ROUND = 1 << (SHIFT - 1);

  logic pair_valid;
  logic pair_copy;
  logic [CODE_BITS-1:0] pair_code;
  logic [TAPS-1:0][PAIR_BITS-1:0] pair;
  logic [KERNEL_BITS-1:0] pair_kernel;

  logic product_valid;
  logic product_copy;
  logic [CODE_BITS-1:0] product_code;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] product;

  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-SHIFT-1:0] scaled;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      product_valid <= pair_valid;
      out_valid <= product_valid;
    end
  end

  assign busy = pair_valid || product_valid || out_valid;

  // Take the coefficients of the centre's copy
  // The kernel is registered with the pair sums, so the multiply stage
  // starts from a register and not from the copy select.
  assign kernel_copy = in_copy;

  always_ff @(posedge clk) begin
    pair_kernel <= kernel;
  end

  // Add the symmetric pairs
  always_ff @(posedge clk) begin
    pair_copy <= in_copy;
    pair_code <= in_code;
    pair[0] <= PAIR_BITS'(in_values[CENTRE]);
    for (int k = 1; k < TAPS; k++) begin
      pair[k] <= PAIR_BITS'(in_values[CENTRE-k]) + PAIR_BITS'(in_values[CENTRE+k]);
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_copy <= pair_copy;
    product_code <= pair_code;
    for (int k = 0; k < TAPS; k++) begin
      product[k] <= PRODUCT_BITS'(pair[k]) * PRODUCT_BITS'(pair_kernel[k*COEF_BITS +: COEF_BITS]);
    end
  end

  // Round, scale and saturate
  always_comb begin
    sum = SUM_BITS'(ROUND);
    for (int k = 0; k < TAPS; k++) begin
      sum = sum + SUM_BITS'(product[k]);
    end
  end

  assign scaled = sum[SUM_BITS-1:SHIFT];

  always_ff @(posedge clk) begin
    out_copy <= product_copy;
    out_code <= product_code;
    if (scaled[SUM_BITS-SHIFT-1:PIXEL_BITS] != '0) begin
      out_value <= '1;
    end else begin
      out_value <= scaled[PIXEL_BITS-1:0];
    end
  end

endmodule
