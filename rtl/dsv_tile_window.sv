// Horizontal window of one lane
module dsv_tile_window
  import dsv_pkg::*;
#(
  localparam int SPAN = 2 * TAPS - 1
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_flush,
  input  logic in_copy,
  input  logic [CODE_BITS-1:0] in_code,
  input  logic [PIXEL_BITS-1:0] in_value,

  output logic busy,
  output logic out_valid,
  output logic out_copy,
  output logic [CODE_BITS-1:0] out_code,
  output logic [SPAN-1:0][PIXEL_BITS-1:0] out_values
);

  localparam int CENTRE = TAPS - 1;

  logic [SPAN-1:0][PIXEL_BITS-1:0] value;
  logic [SPAN-1:0] tag;
  logic [SPAN-1:0] live;
  logic [CENTRE:0][CODE_BITS-1:0] code;
  logic shifted;

  // Shift in each vertical result
  always_ff @(posedge clk) begin
    if (in_valid) begin
      value <= {value[SPAN-2:0], in_value};
      tag <= {tag[SPAN-2:0], in_copy};
      code <= {code[CENTRE-1:0], in_code};
    end
  end

  // Track live positions
  // A position is live when it holds a column that is not a flush and that
  // entered after reset. Reset clears the window so that no older column
  // reaches the next stripe.
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      shifted <= 1'b0;
    end else begin
      shifted <= in_valid;
      if (in_valid) begin
        live <= {live[SPAN-2:0], !in_flush};
      end
    end
  end

  assign busy = shifted;

  // Present the centre column after each shift
  assign out_valid = shifted && live[CENTRE];
  assign out_copy = tag[CENTRE];
  assign out_code = code[CENTRE];

  // Zero the columns of other stripes
  for (genvar k = 0; k < SPAN; k++) begin : g_position
    if (k == CENTRE) begin : g_centre
      assign out_values[k] = value[k];
    end else begin : g_side
      assign out_values[k] = (live[k] && tag[k] == tag[CENTRE]) ? value[k] : '0;
    end
  end

endmodule
