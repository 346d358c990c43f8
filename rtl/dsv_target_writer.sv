// Target code writer
module dsv_target_writer
  import dsv_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // target port
  input  logic target_valid,
  input  logic [CODE_WORD_BITS-1:0] target_data,
  output logic target_ready,

  // buffer control
  input  logic codes_done,
  output logic codes_end_now,

  // code buffer write
  output logic code_write,
  output logic [COLUMN_BITS-1:0] code_addr,
  output logic [CODE_WORD_BITS-1:0] code_wdata
);

  logic [CODE_WORD_BITS-1:0] slot_data [2];
  logic [1:0] slot_count;
  logic write_slot;
  logic read_slot;
  logic accept;
  logic [COLUMN_BITS-1:0] column;

  // Capture beats at the port
  assign accept = target_valid && target_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_data[write_slot] <= target_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      target_ready <= 1'b1;
    end else begin
      slot_count <= slot_count + 2'(accept) - 2'(code_write);
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ code_write;
      target_ready <= (slot_count + 2'(accept) - 2'(code_write)) != 2'd2;
    end
  end

  // Write one column a beat until the set holds all 256
  assign code_write = slot_count != 2'd0 && !codes_done;
  assign code_addr = column;
  assign code_wdata = slot_data[read_slot];
  assign codes_end_now = code_write && column == 8'(COLUMNS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
    end else if (code_write) begin
      column <= column + 8'd1;
    end
  end

endmodule
