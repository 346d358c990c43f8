// Deflection bus pipeline
module dsv_defl_pipe (
  input  logic clk,
  input  logic [255:0] defl_in,
  output logic [255:0] defl_out
);

  logic [255:0] west_stage;
  logic [255:0] east_stage;

  // Pass the bus through two stages
  always_ff @(posedge clk) begin
    west_stage <= defl_in;
    east_stage <= west_stage;
  end

  assign defl_out = east_stage;

endmodule
