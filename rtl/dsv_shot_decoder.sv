// Shot stream decoder
module dsv_shot_decoder
  import dsv_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int ENTRY_BITS = 44,
  parameter int DESCRIPTOR_BITS = 28,
  parameter int CLOSE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,

  // shot port
  input  logic shot_valid,
  input  logic [63:0] shot_data,
  output logic shot_ready,

  // queue to the rasterizer
  output logic queue_valid,
  output logic [ENTRY_BITS-1:0] queue_entry,
  input  logic queue_pop,

  // configuration broadcast
  output logic cfg_valid,
  output logic cfg_copy,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic [1:0] configured,
  input  logic stripe_done,

  // closes of ended segments to the reader, one a segment in order, with credit
  output logic close_push,
  output logic close_last,
  input  logic close_pop
);

  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int CLOSE_COUNT_BITS = $clog2(CLOSE_DEPTH) + 1;

  typedef enum logic [1:0] {
    BETWEEN,
    OPEN,
    ENDING
  } frame_t;

  // input skid buffer
  logic [63:0] slot_data [2];
  logic [1:0] slot_count;
  logic write_slot;
  logic read_slot;
  logic accept;
  logic take;
  logic packet_valid;
  logic [63:0] packet;

  // packet fields
  logic [3:0] opcode;
  logic [10:0] x0;
  logic [10:0] x1;
  logic [6:0] y0;
  logic [6:0] y1;
  logic [PIXEL_BITS-1:0] window_low;
  logic [PIXEL_BITS-1:0] window_high;
  logic [CODE_BITS-1:0] window_code;

  // packet classes
  logic is_shot;
  logic is_segment_end;
  logic is_stripe_end;
  logic is_kernel;
  logic is_window;
  logic shot_ok;
  logic kernel_ok;
  logic window_ok;
  logic close;
  logic starts;
  logic needs_push;
  logic wait_config;
  logic stall;
  logic act;

  // framing state
  frame_t frame;
  logic [9:0] stripe;
  logic [7:0] segment;
  logic [8:0] drops;
  logic [DESCRIPTOR_BITS-1:0] descriptor;

  // closes sent to the reader and not yet returned
  logic [CLOSE_COUNT_BITS-1:0] close_credit;
  logic close_full;

  // persistent configuration
  logic [KERNEL_BITS-1:0] kernel;
  logic [PIXEL_BITS-1:0] low [CODES];
  logic [PIXEL_BITS-1:0] high [CODES];

  // broadcast control
  logic [1:0] open_count;
  logic pending;
  logic pending_copy;
  logic broadcasting;
  logic [CFG_ADDR_BITS-1:0] broadcast_index;
  logic start_broadcast;

  // queue
  logic [ENTRY_BITS-1:0] queue_memory [QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] queue_write;
  logic [QUEUE_INDEX_BITS-1:0] queue_read;
  logic [QUEUE_INDEX_BITS:0] queue_count;
  logic queue_full;
  logic push;
  logic [ENTRY_BITS-1:0] push_entry;

  // Capture beats at the port
  assign accept = shot_valid && shot_ready;
  assign packet_valid = slot_count != 2'd0;
  assign packet = slot_data[read_slot];

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_data[write_slot] <= shot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      shot_ready <= 1'b1;
    end else begin
      slot_count <= slot_count + 2'(accept) - 2'(take);
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ take;
      shot_ready <= (slot_count + 2'(accept) - 2'(take)) != 2'd2;
    end
  end

  // Split the packet
  assign opcode = packet[63:60];
  assign x0 = packet[59:49];
  assign x1 = packet[48:38];
  assign y0 = packet[37:31];
  assign y1 = packet[30:24];
  assign window_low = packet[15:0];
  assign window_high = packet[31:16];
  assign window_code = packet[35:32];

  // Classify and validate
  assign is_shot = opcode == OP_SHOT;
  assign is_segment_end = opcode == OP_SEGMENT_END;
  assign is_stripe_end = opcode == OP_STRIPE_END;
  assign is_kernel = opcode == OP_KERNEL;
  assign is_window = opcode == OP_WINDOW;
  assign shot_ok = is_shot && (x0 < x1) && (y0 < y1) && (x1 <= 11'(X_LIMIT)) && (y1 <= 7'(Y_LIMIT));
  assign kernel_ok = is_kernel && frame == BETWEEN;
  assign window_ok = is_window && frame == BETWEEN && window_low <= window_high;
  assign close = frame == ENDING && (shot_ok || is_segment_end || is_stripe_end);
  assign starts = frame == BETWEEN && (shot_ok || is_segment_end);

  // Hold the next stripe while a broadcast is pending
  assign wait_config = frame == BETWEEN && pending && (is_shot || is_segment_end || is_kernel || is_window);
  // A segment's END entry goes in with its SEGMENT_END, so its buffer set can
  // be swapped before the next packet; the packet after it closes the segment
  // and says whether the stripe ends there, which goes to the reader alone.
  assign needs_push = !close && (shot_ok || is_segment_end);
  assign close_full = close_credit == CLOSE_COUNT_BITS'(CLOSE_DEPTH);
  assign stall = wait_config || (needs_push && queue_full) || (close && close_full);
  assign act = packet_valid && !stall;

  // Close first, then take the packet
  assign take = act && !(close && !is_stripe_end);

  // Build queue entries; the stripe-end bit of the descriptor is left 0 here
  // and set by the reader from the close
  assign descriptor = {stripe, segment, drops, 1'b0};
  assign push = act && needs_push;
  assign push_entry = is_segment_end ? {1'b1, 15'd0, descriptor} : {1'b0, packet[58:24], packet[7:0]};

  // Track framing and drops
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= BETWEEN;
      stripe <= 10'd0;
      segment <= 8'd0;
      drops <= 9'd0;
    end else if (act) begin
      if (close) begin
        segment <= segment + 8'd1;
        frame <= OPEN;
        if (is_stripe_end) begin
          stripe <= stripe + 10'd1;
          segment <= 8'd0;
          frame <= BETWEEN;
        end
      end else if (shot_ok) begin
        frame <= OPEN;
      end else if (is_segment_end) begin
        drops <= 9'd0;
        frame <= ENDING;
      end else if (!kernel_ok && !window_ok && drops != 9'(DROP_LIMIT)) begin
        drops <= drops + 9'd1;
      end
    end
  end

  // Keep the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel <= '0;
      for (int i = 0; i < CODES; i++) begin
        low[i] <= '0;
        high[i] <= '1;
      end
    end else if (act) begin
      if (kernel_ok) begin
        kernel <= packet[KERNEL_BITS-1:0];
      end
      if (window_ok) begin
        low[window_code] <= window_low;
        high[window_code] <= window_high;
      end
    end
  end

  // Count open stripes
  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= 2'd0;
    end else begin
      open_count <= open_count + 2'(act && starts) - 2'(stripe_done);
    end
  end

  // Broadcast once at most one older stripe is open
  assign start_broadcast = pending && !broadcasting && open_count <= 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_copy <= 1'b0;
      broadcasting <= 1'b0;
      broadcast_index <= '0;
      configured <= 2'b00;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= broadcasting;
      if (act && starts) begin
        pending <= 1'b1;
        pending_copy <= stripe[0];
      end
      if (start_broadcast) begin
        broadcasting <= 1'b1;
        broadcast_index <= '0;
        configured[pending_copy] <= 1'b0;
      end
      if (broadcasting) begin
        broadcast_index <= broadcast_index + 1'b1;
        if (broadcast_index == CFG_ADDR_BITS'(CFG_KERNEL_ADDR)) begin
          broadcasting <= 1'b0;
          pending <= 1'b0;
          configured[pending_copy] <= 1'b1;
        end
      end
    end
  end

  // Drive one configuration word a cycle
  always_ff @(posedge clk) begin
    if (broadcasting) begin
      cfg_copy <= pending_copy;
      cfg_addr <= broadcast_index;
      if (broadcast_index == CFG_ADDR_BITS'(CFG_KERNEL_ADDR)) begin
        cfg_data <= kernel;
      end else begin
        cfg_data <= {8'd0, high[broadcast_index[3:0]], low[broadcast_index[3:0]]};
      end
    end
  end

  // Send each close to the reader, registered, while it has room for it.
  // The credit counts a close from its push until the reader's registered
  // pop comes back, so it is never below the reader's fill.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_push <= 1'b0;
      close_last <= 1'b0;
      close_credit <= '0;
    end else begin
      close_push <= act && close;
      close_last <= is_stripe_end;
      close_credit <= close_credit + CLOSE_COUNT_BITS'(act && close) - CLOSE_COUNT_BITS'(close_pop);
    end
  end

  // Queue decoded entries
  assign queue_full = queue_count == (QUEUE_INDEX_BITS+1)'(QUEUE_DEPTH);
  assign queue_valid = queue_count != '0;
  assign queue_entry = queue_memory[queue_read];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_memory[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_INDEX_BITS'(push);
      queue_read <= queue_read + QUEUE_INDEX_BITS'(queue_pop);
      queue_count <= queue_count + (QUEUE_INDEX_BITS+1)'(push) - (QUEUE_INDEX_BITS+1)'(queue_pop);
    end
  end

endmodule
