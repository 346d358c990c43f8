// Four-state reset check of dsv_top
`timescale 1ns/1ps

module dsv_fourstate_tb;

  // clock and reset sequence, in rising edges
  localparam real HALF_PERIOD_NS = 0.4705;
  localparam int UNKNOWN_EDGES = 3;
  localparam int RESET_EDGES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int RELEASE_EDGE = UNKNOWN_EDGES + RESET_EDGES + SYNC_EDGES;

  // case storage
  localparam int CAPACITY = 4096;
  localparam logic [63:0] UNUSED_WORD = 64'ha5a5_5a5a_c3c3_3c3c;

  // checked outputs
  localparam int OUTPUTS = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic shot_valid;
  logic [63:0] shot_data;
  wire shot_ready;
  logic target_valid;
  logic [63:0] target_data;
  wire target_ready;
  wire report_valid;
  wire [63:0] report_data;
  logic report_ready;
  logic [255:0] defl_in;
  wire [255:0] defl_out;

  // case and run state
  string case_folder;
  int check_cycles;
  logic [63:0] count_words [3];
  logic [63:0] shot_words [CAPACITY];
  logic [63:0] target_words [CAPACITY];
  int shot_count;
  int target_count;
  int record_count;
  int edge_count = 0;
  int cycle = 0;
  int shot_index = 0;
  int target_index = 0;
  int records_seen = 0;
  logic streaming = 1'b0;
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  dsv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready),
    .target_valid(target_valid),
    .target_data(target_data),
    .target_ready(target_ready),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready),
    .defl_in(defl_in),
    .defl_out(defl_out)
  );

  // Run the clock
  always #(HALF_PERIOD_NS) clk = !clk;

  // Store each SRAM write as a whole word
  // The kit's fakeram models OR a write into the old word, so a word that was unknown stays unknown.
  // The word is written again 10 ps after the edge, as the macro stores it.
  for (genvar s = 0; s < 2; s++) begin : g_write
    always @(posedge clk) begin : stripe
      logic [7:0] address;
      logic [255:0] word;
      if (dut.g_set[s].u_stripe.ce === 1'b1 && dut.g_set[s].u_stripe.we === 1'b1) begin
        address = dut.g_set[s].u_stripe.addr;
        word = dut.g_set[s].u_stripe.wdata;
        #0.01 dut.g_set[s].u_stripe.g_256x256.u_macro.mem[address] = word;
      end
    end

    always @(posedge clk) begin : halo
      logic [7:0] address;
      logic [127:0] word;
      if (dut.g_set[s].u_halo.ce === 1'b1 && dut.g_set[s].u_halo.we === 1'b1) begin
        address = dut.g_set[s].u_halo.addr;
        word = dut.g_set[s].u_halo.wdata;
        #0.01 dut.g_set[s].u_halo.g_256x128.u_macro.mem[address] = word;
      end
    end

    always @(posedge clk) begin : code
      logic [7:0] address;
      logic [63:0] word;
      if (dut.g_set[s].u_code.ce === 1'b1 && dut.g_set[s].u_code.we === 1'b1) begin
        address = dut.g_set[s].u_code.addr;
        word = dut.g_set[s].u_code.wdata;
        #0.01 dut.g_set[s].u_code.g_256x64.u_macro.mem[address] = word;
      end
    end
  end

  // Load a case
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FOURSTATE FAIL: case file %s is missing", path);
      $finish;
    end
    $fclose(handle);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/short";
    if (!$value$plusargs("cycles=%d", check_cycles)) check_cycles = 1500;
    require_file({case_folder, "/counts.hex"});
    require_file({case_folder, "/shot.hex"});
    require_file({case_folder, "/target.hex"});
    for (int i = 0; i < 3; i++) count_words[i] = UNUSED_WORD;
    for (int i = 0; i < CAPACITY; i++) shot_words[i] = UNUSED_WORD;
    for (int i = 0; i < CAPACITY; i++) target_words[i] = UNUSED_WORD;
    $readmemh({case_folder, "/counts.hex"}, count_words);
    shot_count = int'(count_words[0]);
    target_count = int'(count_words[1]);
    record_count = int'(count_words[2]);
    if (count_words[2] === UNUSED_WORD || shot_count < 1 || shot_count >= CAPACITY || target_count >= CAPACITY) begin
      $display("FOURSTATE FAIL: %s/counts.hex does not give usable counts", case_folder);
      $finish;
    end
    $readmemh({case_folder, "/shot.hex"}, shot_words, 0, shot_count - 1);
    if (target_count > 0) $readmemh({case_folder, "/target.hex"}, target_words, 0, target_count - 1);
    if (shot_words[shot_count - 1] === UNUSED_WORD || (target_count > 0 && target_words[target_count - 1] === UNUSED_WORD)) begin
      $display("FOURSTATE FAIL: %s holds fewer beats than counts.hex gives", case_folder);
      $finish;
    end
    $display("fourstate: case %s, %0d shot beats, %0d target beats, %0d records", case_folder, shot_count, target_count, record_count);
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = 0;
      unknown_cycles[i] = 0;
    end
  end

  // Drive reset and the other inputs between edges
  always @(negedge clk) begin
    if (edge_count == UNKNOWN_EDGES) begin
      $display("fourstate: inputs unknown for %0d edges, reset asserted", UNKNOWN_EDGES);
      rst_n = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      shot_valid = 1'b0;
      shot_data = '0;
      target_valid = 1'b0;
      target_data = '0;
      report_ready = 1'b0;
      defl_in = '0;
    end
    if (edge_count == UNKNOWN_EDGES + RESET_EDGES) begin
      $display("fourstate: reset released after %0d edges", RESET_EDGES);
      rst_n = 1'b1;
    end
  end

  // Offer the case's beats from the first cycle after reset
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (streaming) begin
      if (shot_valid && shot_ready === 1'b1) shot_index = shot_index + 1;
      if (target_valid && target_ready === 1'b1) target_index = target_index + 1;
      if (report_valid === 1'b1 && report_ready) records_seen = records_seen + 1;
    end
    if (edge_count == RELEASE_EDGE) begin
      $display("fourstate: internal reset released at edge %0d, checking %0d cycles", edge_count, check_cycles);
      streaming = 1'b1;
    end
    if (streaming) begin
      shot_valid <= shot_index < shot_count;
      shot_data <= shot_index < shot_count ? shot_words[shot_index] : '0;
      target_valid <= target_index < target_count;
      target_data <= target_index < target_count ? target_words[target_index] : '0;
      report_ready <= (edge_count % 7) < 5;
    end
  end

  // Name the checked outputs
  function automatic string output_name(int index);
    case (index)
      0: return "shot_ready";
      1: return "target_ready";
      2: return "report_valid";
      3: return "report_data while report_valid";
      default: return "scan_out";
    endcase
  endfunction

  // Check the outputs in every cycle after reset
  task automatic check_output(int index, logic unknown, string value);
    if (unknown) begin
      if (first_unknown[index] == 0) begin
        first_unknown[index] = cycle;
        $display("fourstate: cycle %0d: %s is %s", cycle, output_name(index), value);
      end
      last_unknown[index] = cycle;
      unknown_cycles[index] = unknown_cycles[index] + 1;
    end
  endtask

  always @(negedge clk) begin
    if (streaming) begin
      cycle = cycle + 1;
      if (cycle == 1) $display("fourstate: cycle 1: internal reset is %b", dut.rst);
      check_output(0, $isunknown(shot_ready), $sformatf("%b", shot_ready));
      check_output(1, $isunknown(target_ready), $sformatf("%b", target_ready));
      check_output(2, $isunknown(report_valid), $sformatf("%b", report_valid));
      // Check report_data only with report_valid, since the data bus is qualified by it
      check_output(3, report_valid === 1'b1 && $isunknown(report_data), $sformatf("%h", report_data));
      check_output(4, $isunknown(scan_out), $sformatf("%h", scan_out));
      if (cycle % 500 == 0) begin
        $display("fourstate: cycle %0d, %0d shot beats, %0d target beats and %0d records transferred",
                 cycle, shot_index, target_index, records_seen);
      end
      if (cycle == check_cycles) finish_run();
    end
  end

  // Report each output and the verdict
  task automatic finish_run();
    int failed;
    failed = 0;
    $display("fourstate: %0d shot beats, %0d target beats and %0d records transferred", shot_index, target_index, records_seen);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("fourstate: %-12s known in all %0d cycles", output_name(i), check_cycles);
      end else begin
        $display("fourstate: %-12s unknown in %0d of %0d cycles, cycles %0d to %0d",
                 output_name(i), unknown_cycles[i], check_cycles, first_unknown[i], last_unknown[i]);
        failed = failed + 1;
      end
    end
    if (shot_index == 0 || target_index == 0) begin
      $display("fourstate: no beat was transferred on one of the input streams");
      failed = failed + 1;
    end
    if (failed == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d failed", failed);
    end
    $finish;
  endtask

endmodule
