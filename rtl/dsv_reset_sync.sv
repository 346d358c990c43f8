// Reset synchronizer
module dsv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Synchronize both edges of rst_n
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Take rst_n directly in scan modes
  assign rst = test_mode ? !rst_n : !stage2;

endmodule
