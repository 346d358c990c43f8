// Single-port SRAM wrapper
module dsv_sram #(
  parameter int WIDTH = 256
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // Select the macro by word width
  generate
    if (WIDTH == 256) begin : g_256x256
      fakeram7_256x256 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end else if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end else begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
      );
    end
  endgenerate

endmodule
