// Asity-DSV top-level testbench
`timescale 1ns/1ps

module dsv_tb;

  // case storage
  localparam int SHOT_CAPACITY = 1 << 17;
  localparam int TARGET_CAPACITY = 1 << 17;
  localparam int RECORD_CAPACITY = 1 << 17;
  localparam logic [63:0] UNUSED_WORD = 64'ha5a5_5a5a_c3c3_3c3c;

  // run limits
  localparam int RESET_MINIMUM = 4;
  localparam int IDLE_CYCLES = 1000;
  localparam int PROGRESS_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 600000;
  localparam int RECORD_STEP = 2000;
  localparam int BEAT_STEP = 4096;

  // run phases
  typedef enum int {
    PHASE_RANDOM,
    PHASE_RESET,
    PHASE_STREAM,
    PHASE_IDLE
  } phase_t;

  // reset points of the reset run
  typedef enum int {
    AFTER_CYCLES,
    SHOT_TRANSFER,
    SHOT_WAIT,
    TARGET_TRANSFER,
    TARGET_WAIT,
    REPORT_TRANSFER,
    REPORT_STALL
  } point_t;

  // ports
  logic clk;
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

  // case contents
  logic [63:0] shot_words [SHOT_CAPACITY];
  logic [63:0] target_words [TARGET_CAPACITY];
  logic [63:0] record_words [RECORD_CAPACITY];
  logic [63:0] count_words [3];
  int shot_count;
  int target_count;
  int record_count;
  int shot_segment [SHOT_CAPACITY];

  // run settings
  string test_name;
  string case_name;
  real period_ns;
  real low_ns;
  real high_ns;
  longint unsigned seed;
  longint unsigned traffic_state;
  longint unsigned defl_state;
  int first_reset_length;
  int random_cycles;
  logic codes_first;

  // traffic profile, chances out of 256
  int shot_gap_chance;
  int shot_gap_max;
  int shot_pause_chance;
  int shot_pause_min;
  int shot_pause_max;
  int stripe_pause_chance;
  int stripe_pause_min;
  int stripe_pause_max;
  int target_gap_chance;
  int target_gap_max;
  int target_pause_chance;
  int target_pause_min;
  int target_pause_max;
  int stall_chance;
  int stall_max;
  int long_stall_chance;
  int long_stall_min;
  int long_stall_max;
  int first_stall_length;

  // stream state
  phase_t phase;
  logic random_traffic;
  logic armed;
  int shot_index;
  int target_index;
  int record_index;
  int shot_gap;
  int target_gap;
  logic shot_fired;
  logic target_fired;
  int ready_low_left;
  logic first_stall_done;
  logic hold_report_low;

  // events of this cycle
  logic shot_transfer;
  int shot_transfer_index;
  logic shot_waiting;
  logic target_transfer;
  int target_transfer_index;
  logic target_waiting;
  logic report_transfer;
  int report_transfer_index;

  // outputs as they stand at the coming edge
  logic seen_shot_ready;
  logic seen_target_ready;
  logic seen_report_valid;
  logic [63:0] seen_report_data;
  logic [255:0] seen_defl_out;

  // reset model and checks
  logic sync_first;
  logic sync_second;
  logic in_reset;
  logic was_in_reset;
  int release_age;
  logic shot_ready_risen;
  logic target_ready_risen;
  int reset_left;
  int resets_done;
  int minimum_resets;
  logic report_waiting;
  logic [63:0] waiting_data;
  logic [255:0] defl_previous;
  logic [255:0] defl_older;

  // reset points
  point_t point_kind [$];
  int point_count [$];
  int point_delay [$];
  logic point_pause [$];
  int point_index;
  logic point_hit;
  int point_wait;

  // counters
  longint cycle;
  longint last_progress;
  longint cycles_since_release;
  int pass_number;
  int idle_left;
  longint segment_first_cycle;
  longint segment_last_cycle;
  int segment_records;

  // pseudo-random numbers
  function automatic longint unsigned shuffle(longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    return x;
  endfunction

  function automatic longint unsigned traffic_random();
    traffic_state = shuffle(traffic_state);
    return traffic_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint unsigned defl_random();
    defl_state = shuffle(defl_state);
    return defl_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic logic chance(int out_of_256);
    longint unsigned value;
    if (out_of_256 <= 0) return 1'b0;
    value = traffic_random();
    return int'(value[39:32]) < out_of_256;
  endfunction

  function automatic int between(int low, int high);
    longint unsigned value;
    value = traffic_random();
    return low + int'({1'b0, value[62:32]} % (high - low + 1));
  endfunction

  // record fields
  function automatic string describe(logic [63:0] record);
    case (record[63:62])
      2'b01: return $sformatf("column record: stripe %0d segment %0d column %0d over %04h under %04h reserved %0h",
                              record[61:52], record[51:44], record[43:36], record[31:16], record[15:0], record[35:32]);
      2'b10: return $sformatf("segment record: stripe %0d segment %0d under %0d over %0d flagged columns %0d dropped %0d",
                              record[61:52], record[51:44], record[43:31], record[30:18], record[17:9], record[8:0]);
      default: return $sformatf("record of unknown kind %b", record[63:62]);
    endcase
  endfunction

  // Stop this process as well, because the simulator completes the time step after $finish.
  task automatic stop();
    $finish;
    wait (1'b0);
  endtask

  // status for a failure
  task automatic show_status();
    $display("dsv_tb: test %s pass %0d cycle %0d: shot beats %0d of %0d, target beats %0d of %0d, records %0d of %0d",
             test_name, pass_number, cycle, shot_index, shot_count, target_index, target_count, record_index, record_count);
    $display("dsv_tb: rst_n %b shot_valid %b shot_ready %b target_valid %b target_ready %b report_valid %b report_ready %b",
             rst_n, shot_valid, seen_shot_ready, target_valid, seen_target_ready, seen_report_valid, report_ready);
  endtask

  task automatic fail(string message);
    show_status();
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    stop();
  endtask

  task automatic made_progress();
    last_progress = cycle;
  endtask

  // case files
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: case file %s is missing", path);
      stop();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int segments;
    folder = {"tests/cases/", case_name, "/"};
    require_file({folder, "counts.hex"});
    require_file({folder, "shot.hex"});
    require_file({folder, "target.hex"});
    require_file({folder, "report.hex"});

    // mark unused entries
    for (int i = 0; i < 3; i++) count_words[i] = UNUSED_WORD;
    for (int i = 0; i < SHOT_CAPACITY; i++) shot_words[i] = UNUSED_WORD;
    for (int i = 0; i < TARGET_CAPACITY; i++) target_words[i] = UNUSED_WORD;
    for (int i = 0; i < RECORD_CAPACITY; i++) record_words[i] = UNUSED_WORD;

    // read counts
    $readmemh({folder, "counts.hex"}, count_words);
    for (int i = 0; i < 3; i++) begin
      if (count_words[i] == UNUSED_WORD) begin
        $display("BENCH FAIL: %scounts.hex holds fewer than three counts", folder);
        stop();
      end
    end
    shot_count = int'(count_words[0]);
    target_count = int'(count_words[1]);
    record_count = int'(count_words[2]);
    if (shot_count < 1 || shot_count >= SHOT_CAPACITY || target_count < 0 || target_count >= TARGET_CAPACITY
        || record_count < 1 || record_count >= RECORD_CAPACITY) begin
      $display("BENCH FAIL: counts of case %s (%0d, %0d, %0d) are outside the bench's arrays",
               case_name, shot_count, target_count, record_count);
      stop();
    end

    // read streams
    $readmemh({folder, "shot.hex"}, shot_words);
    if (target_count > 0) $readmemh({folder, "target.hex"}, target_words);
    $readmemh({folder, "report.hex"}, record_words);

    // compare lengths with the counts
    if (shot_words[shot_count - 1] == UNUSED_WORD || shot_words[shot_count] != UNUSED_WORD) begin
      $display("BENCH FAIL: %sshot.hex does not hold %0d beats", folder, shot_count);
      stop();
    end
    if ((target_count > 0 && target_words[target_count - 1] == UNUSED_WORD) || target_words[target_count] != UNUSED_WORD) begin
      $display("BENCH FAIL: %starget.hex does not hold %0d beats", folder, target_count);
      stop();
    end
    if (record_words[record_count - 1] == UNUSED_WORD || record_words[record_count] != UNUSED_WORD) begin
      $display("BENCH FAIL: %sreport.hex does not hold %0d records", folder, record_count);
      stop();
    end
    $display("dsv_tb: case %s loaded: %0d shot beats, %0d target beats, %0d records",
             case_name, shot_count, target_count, record_count);

    // number every shot beat with its segment, counted in SEGMENT_ENDs before it
    segments = 0;
    for (int i = 0; i < shot_count; i++) begin
      shot_segment[i] = segments;
      if (shot_words[i][63:60] == 4'h2) segments = segments + 1;
    end
  endtask

  // Hold each shot beat of the order run until the codes of its segment are sent
  function automatic logic shot_may_go(int index);
    if (!codes_first || target_index >= target_count) return 1'b1;
    return target_index >= (shot_segment[index] + 1) * 256;
  endfunction

  // traffic profiles
  task automatic choose_profile();
    shot_gap_chance = 24;
    shot_gap_max = 4;
    shot_pause_chance = 1;
    shot_pause_min = 20;
    shot_pause_max = 100;
    stripe_pause_chance = 0;
    stripe_pause_min = 0;
    stripe_pause_max = 0;
    target_gap_chance = 24;
    target_gap_max = 4;
    target_pause_chance = 0;
    target_pause_min = 0;
    target_pause_max = 0;
    stall_chance = 6;
    stall_max = 16;
    long_stall_chance = 4;
    long_stall_min = 100;
    long_stall_max = 300;
    first_stall_length = 0;
    case_name = test_name;
    first_reset_length = between(RESET_MINIMUM + 1, RESET_MINIMUM + 8);
    random_cycles = 0;
    codes_first = 1'b0;

    if (test_name == "workload") begin
      shot_gap_chance = 0;
      shot_pause_chance = 0;
      target_gap_chance = 0;
      stall_chance = 0;
      long_stall_chance = 0;
    end else if (test_name == "stalls") begin
      shot_gap_chance = 64;
      shot_pause_chance = 4;
      shot_pause_min = 50;
      shot_pause_max = 400;
      stripe_pause_chance = 128;
      stripe_pause_min = 200;
      stripe_pause_max = 1000;
      target_gap_chance = 64;
      target_pause_chance = 1;
      target_pause_min = 20;
      target_pause_max = 200;
      stall_chance = 4;
      stall_max = 24;
      long_stall_chance = 16;
      long_stall_min = 200;
      long_stall_max = 800;
      first_stall_length = 600;
    end else if (test_name == "stripes") begin
      stripe_pause_chance = 128;
      stripe_pause_min = 300;
      stripe_pause_max = 1200;
    end else if (test_name == "reset") begin
      case_name = "short";
      shot_gap_chance = 32;
      shot_gap_max = 3;
      shot_pause_chance = 0;
      target_gap_chance = 32;
      target_gap_max = 3;
      stall_chance = 8;
      stall_max = 8;
      long_stall_chance = 0;
      first_reset_length = RESET_MINIMUM;
      random_cycles = 24;
    end else if (test_name == "order") begin
      case_name = "stalls";
      codes_first = 1'b1;
    end else if (test_name != "config" && test_name != "malformed" && test_name != "edges"
                 && test_name != "buffers" && test_name != "random") begin
      $display("BENCH FAIL: unknown test '%s'", test_name);
      stop();
    end
  endtask

  // reset points of the reset run
  task automatic add_point(point_t kind, int count, int delay, logic pause = 1'b0);
    point_kind.push_back(kind);
    point_count.push_back(count);
    point_delay.push_back(delay);
    point_pause.push_back(pause);
  endtask

  task automatic plan_reset_points();
    // Sweep the first cycles after a reset so that the next reset lands on every phase of the first transfers.
    for (int c = 1; c <= 10; c++) add_point(AFTER_CYCLES, c, 0);

    // shot stream
    add_point(SHOT_TRANSFER, 0, 0);
    add_point(SHOT_TRANSFER, 0, 1);
    add_point(SHOT_TRANSFER, 6, 0);
    add_point(SHOT_TRANSFER, 6, 2);
    add_point(SHOT_WAIT, 2, 0);
    add_point(SHOT_WAIT, 10, 1);
    add_point(SHOT_WAIT, 10, 0, 1'b1);

    // target stream
    add_point(TARGET_TRANSFER, 0, 0);
    add_point(TARGET_TRANSFER, 1, 1);
    add_point(TARGET_TRANSFER, 255, 0);
    add_point(TARGET_TRANSFER, 256, 2);
    add_point(TARGET_WAIT, 1, 0, 1'b1);
    add_point(TARGET_WAIT, 200, 1, 1'b1);

    // report stream
    add_point(REPORT_TRANSFER, 0, 0);
    add_point(REPORT_TRANSFER, 0, 1);
    add_point(REPORT_TRANSFER, 2, 2);
    add_point(REPORT_STALL, 0, 0);
    add_point(REPORT_STALL, 1, 3);
    add_point(REPORT_STALL, 0, 40);
  endtask

  // Hold back the other stream at some wait points, so that the stream under test must fill the buffers and wait.
  function automatic logic paused(point_t waiting_kind);
    return phase == PHASE_STREAM && point_index < point_kind.size() && !point_hit
           && point_kind[point_index] == waiting_kind && point_pause[point_index];
  endfunction

  // reset control
  task automatic start_reset(int length, string reason);
    rst_n = 1'b0;
    phase = PHASE_RESET;
    reset_left = length;
    resets_done = resets_done + 1;
    if (length == RESET_MINIMUM) minimum_resets = minimum_resets + 1;
    $display("dsv_tb: reset %0d at cycle %0d for %0d edges (%s), records checked %0d of %0d, shot beats %0d, target beats %0d",
             resets_done, cycle, length, reason, record_index, record_count, shot_index, target_index);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    phase = PHASE_STREAM;
    random_traffic = 1'b0;
    armed = 1'b1;
    pass_number = pass_number + 1;
    cycles_since_release = 0;
    point_hit = 1'b0;
    hold_report_low = 1'b0;

    // offer the first beats at once
    shot_index = 0;
    target_index = 0;
    record_index = 0;
    shot_gap = 0;
    target_gap = 0;
    shot_fired = 1'b0;
    target_fired = 1'b0;
    shot_valid = shot_may_go(0);
    shot_data = shot_words[0];
    target_valid = target_count > 0;
    target_data = target_words[0];
    report_waiting = 1'b0;
    made_progress();
  endtask

  // per-cycle checks
  task automatic sample_and_check();
    cycle = cycle + 1;
    cycles_since_release = cycles_since_release + 1;
    seen_shot_ready = shot_ready;
    seen_target_ready = target_ready;
    seen_report_valid = report_valid;
    seen_report_data = report_data;
    seen_defl_out = defl_out;

    // model the reset synchronizer
    sync_second = sync_first;
    sync_first = rst_n;
    was_in_reset = in_reset;
    in_reset = !sync_second;

    // check the handshakes inside the reset
    if (in_reset && (seen_shot_ready || seen_target_ready || seen_report_valid))
      fail($sformatf("handshake open inside the reset: shot_ready %b target_ready %b report_valid %b",
                     seen_shot_ready, seen_target_ready, seen_report_valid));

    // check that ready rises after the reset
    if (in_reset) begin
      release_age = 0;
    end else if (was_in_reset) begin
      release_age = 1;
      shot_ready_risen = seen_shot_ready;
      target_ready_risen = seen_target_ready;
    end else if (release_age == 1) begin
      release_age = 2;
      shot_ready_risen = shot_ready_risen || seen_shot_ready;
      target_ready_risen = target_ready_risen || seen_target_ready;
      if (!shot_ready_risen || !target_ready_risen)
        fail($sformatf("ready did not rise within two cycles after the reset: shot_ready %b target_ready %b",
                       shot_ready_risen, target_ready_risen));
    end else begin
      release_age = 0;
    end

    // check that a stalled record holds
    if (report_waiting && !in_reset) begin
      if (!seen_report_valid)
        fail($sformatf("report_valid fell before record %0d was taken", record_index));
      if (seen_report_data != waiting_data)
        fail($sformatf("report_data changed while record %0d waited: %016h then %016h",
                       record_index, waiting_data, seen_report_data));
    end

    // check for records after the last one
    if (phase == PHASE_IDLE && seen_report_valid) begin
      $display("dsv_tb: extra record after all %0d expected: %016h %s",
               record_count, seen_report_data, describe(seen_report_data));
      fail("extra report record");
    end

    // check the through bus and drive it
    if (cycle >= 3 && seen_defl_out != defl_older)
      fail($sformatf("defl_out %064h, expected defl_in of two cycles earlier %064h", seen_defl_out, defl_older));
    defl_older = defl_previous;
    defl_previous = {defl_random(), defl_random(), defl_random(), defl_random()};
    defl_in = defl_previous;

    // watchdog
    if (cycle - last_progress > longint'(PROGRESS_LIMIT))
      fail($sformatf("time-out: no transfer for %0d cycles", PROGRESS_LIMIT));
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("time-out: run exceeded %0d cycles", CYCLE_LIMIT));
  endtask

  // report comparison
  task automatic check_record(logic [63:0] record);
    logic [63:0] expected;
    if (record_index >= record_count) begin
      $display("dsv_tb: record %0d beyond the %0d expected: %016h %s",
               record_index, record_count, record, describe(record));
      fail("extra report record");
    end
    expected = record_words[record_index];
    if (record != expected) begin
      $display("dsv_tb: record %0d mismatch in pass %0d", record_index, pass_number);
      $display("dsv_tb:   expected %016h %s", expected, describe(expected));
      $display("dsv_tb:   got      %016h %s", record, describe(record));
      fail($sformatf("report record %0d mismatch", record_index));
    end

    // time the segment records
    if (record[63:62] == 2'b10) begin
      if (segment_records == 0) segment_first_cycle = cycle;
      segment_last_cycle = cycle;
      segment_records = segment_records + 1;
    end

    record_index = record_index + 1;
    if (record_index % RECORD_STEP == 0)
      $display("dsv_tb: records checked %0d of %0d at cycle %0d", record_index, record_count, cycle);
  endtask

  // gap before the next beat
  function automatic int shot_gap_after(logic [63:0] beat);
    if (beat[63:60] == 4'h3 && chance(stripe_pause_chance)) return between(stripe_pause_min, stripe_pause_max);
    if (chance(shot_pause_chance)) return between(shot_pause_min, shot_pause_max);
    if (chance(shot_gap_chance)) return between(1, shot_gap_max);
    return 0;
  endfunction

  function automatic int target_gap_after();
    if (chance(target_pause_chance)) return between(target_pause_min, target_pause_max);
    if (chance(target_gap_chance)) return between(1, target_gap_max);
    return 0;
  endfunction

  // shot stream
  task automatic drive_shots();
    shot_transfer = 1'b0;
    shot_waiting = 1'b0;
    if (random_traffic) begin
      shot_valid = 1'b1;
      shot_data = traffic_random();
      return;
    end
    if (shot_fired) begin
      shot_fired = 1'b0;
      shot_valid = 1'b0;
      shot_gap = shot_gap_after(shot_words[shot_index - 1]);
    end
    if (!shot_valid) begin
      if (shot_gap > 0) begin
        shot_gap = shot_gap - 1;
      end else if (shot_index < shot_count && !(shot_index > 0 && paused(TARGET_WAIT)) && shot_may_go(shot_index)) begin
        shot_valid = 1'b1;
        shot_data = shot_words[shot_index];
      end
    end
    if (shot_valid && seen_shot_ready) begin
      shot_fired = 1'b1;
      shot_transfer = 1'b1;
      shot_transfer_index = shot_index;
      shot_index = shot_index + 1;
      made_progress();
    end else if (shot_valid) begin
      shot_waiting = 1'b1;
    end
  endtask

  // target stream
  task automatic drive_targets();
    target_transfer = 1'b0;
    target_waiting = 1'b0;
    if (random_traffic) begin
      target_valid = 1'b1;
      target_data = traffic_random();
      return;
    end
    if (target_fired) begin
      target_fired = 1'b0;
      target_valid = 1'b0;
      target_gap = target_gap_after();
    end
    if (!target_valid) begin
      if (target_gap > 0) begin
        target_gap = target_gap - 1;
      end else if (target_index < target_count && !(target_index > 0 && paused(SHOT_WAIT))) begin
        target_valid = 1'b1;
        target_data = target_words[target_index];
      end
    end
    if (target_valid && seen_target_ready) begin
      target_fired = 1'b1;
      target_transfer = 1'b1;
      target_transfer_index = target_index;
      target_index = target_index + 1;
      made_progress();
      if (target_index % BEAT_STEP == 0)
        $display("dsv_tb: beats sent: shot %0d of %0d, target %0d of %0d at cycle %0d",
                 shot_index, shot_count, target_index, target_count, cycle);
    end else if (target_valid) begin
      target_waiting = 1'b1;
    end
  endtask

  // report stream
  task automatic drive_report();
    report_transfer = 1'b0;

    // hold a record at a reset point
    if (phase == PHASE_STREAM && point_index < point_kind.size() && !point_hit
        && point_kind[point_index] == REPORT_STALL && seen_report_valid && record_index >= point_count[point_index]) begin
      hold_report_low = 1'b1;
      point_hit = 1'b1;
      point_wait = point_delay[point_index];
    end

    // choose report_ready
    if (phase == PHASE_IDLE) begin
      report_ready = 1'b1;
    end else if (hold_report_low) begin
      report_ready = 1'b0;
    end else if (random_traffic) begin
      report_ready = chance(128);
    end else begin
      if (armed && first_stall_length > 0 && !first_stall_done && seen_report_valid) begin
        first_stall_done = 1'b1;
        ready_low_left = first_stall_length;
        $display("dsv_tb: report_ready low for %0d cycles from cycle %0d", ready_low_left, cycle);
      end
      if (ready_low_left > 0) begin
        report_ready = 1'b0;
        ready_low_left = ready_low_left - 1;
      end else if (chance(stall_chance)) begin
        report_ready = 1'b0;
        if (chance(long_stall_chance)) begin
          ready_low_left = between(long_stall_min, long_stall_max) - 1;
          $display("dsv_tb: report_ready low for %0d cycles from cycle %0d", ready_low_left + 1, cycle);
        end else begin
          ready_low_left = between(1, stall_max) - 1;
        end
      end else begin
        report_ready = 1'b1;
      end
    end

    // take a record
    if (armed && seen_report_valid && report_ready) begin
      report_transfer = 1'b1;
      report_transfer_index = record_index;
      check_record(seen_report_data);
      made_progress();
    end
    report_waiting = armed && seen_report_valid && !report_ready && !in_reset;
    waiting_data = seen_report_data;
  endtask

  // reset points
  function automatic logic point_reached();
    case (point_kind[point_index])
      AFTER_CYCLES: return cycles_since_release == longint'(point_count[point_index]);
      SHOT_TRANSFER: return shot_transfer && shot_transfer_index == point_count[point_index];
      SHOT_WAIT: return shot_waiting && shot_index >= point_count[point_index];
      TARGET_TRANSFER: return target_transfer && target_transfer_index == point_count[point_index];
      TARGET_WAIT: return target_waiting && target_index >= point_count[point_index];
      REPORT_TRANSFER: return report_transfer && report_transfer_index == point_count[point_index];
      default: return 1'b0;
    endcase
  endfunction

  function automatic string point_name(int index);
    string name;
    name = $sformatf("%s %0d, %0d cycles later", point_kind[index].name(), point_count[index], point_delay[index]);
    if (point_pause[index]) name = {name, ", other stream held"};
    return name;
  endfunction

  function automatic logic stream_done();
    return shot_index == shot_count && target_index == target_count && record_index == record_count;
  endfunction

  // run phases
  task automatic control();
    case (phase)
      PHASE_RANDOM: begin
        if (cycle >= longint'(random_cycles)) start_reset(first_reset_length, "from a random start");
      end
      PHASE_RESET: begin
        reset_left = reset_left - 1;
        if (reset_left == 0) release_reset();
      end
      PHASE_STREAM: begin
        if (point_index < point_kind.size()) begin
          if (!point_hit && point_reached()) begin
            point_hit = 1'b1;
            point_wait = point_delay[point_index];
          end
          if (point_hit) begin
            if (point_wait == 0) begin
              start_reset(RESET_MINIMUM, point_name(point_index));
              point_index = point_index + 1;
            end else begin
              point_wait = point_wait - 1;
            end
          end else if (stream_done()) begin
            $display("dsv_tb: point %s not reached before the case ended", point_name(point_index));
            start_reset(RESET_MINIMUM, "end of the case");
            point_index = point_index + 1;
          end
        end else if (stream_done()) begin
          $display("dsv_tb: all %0d records checked, %0d shot and %0d target beats sent at cycle %0d",
                   record_count, shot_count, target_count, cycle);
          phase = PHASE_IDLE;
          idle_left = IDLE_CYCLES;
        end
      end
      PHASE_IDLE: begin
        idle_left = idle_left - 1;
        if (idle_left == 0) finish_run();
      end
      default: fail("unknown phase");
    endcase
  endtask

  task automatic finish_run();
    real spacing;
    if (test_name == "reset" && minimum_resets < point_kind.size())
      fail($sformatf("only %0d resets of minimum length", minimum_resets));
    $display("dsv_tb: no record in %0d idle cycles, %0d resets, %0d cycles", IDLE_CYCLES, resets_done, cycle);
    if (test_name == "workload") begin
      if (segment_records < 2) fail("fewer than two segment records to time");
      spacing = real'(segment_last_cycle - segment_first_cycle) / real'(segment_records - 1);
      $display("dsv_tb: %0d segment records from cycle %0d to %0d", segment_records, segment_first_cycle, segment_last_cycle);
      $display("FIGURE segment_cycles %0.2f", spacing);
    end
    $display("BENCH PASS");
    stop();
  endtask

  // main sequence
  initial begin
    // hold scan off
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // read the run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd7;
    traffic_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    defl_state = seed ^ 64'hd1b5_4a32_d192_ed03;
    for (int i = 0; i < test_name.len(); i++)
      traffic_state = shuffle(traffic_state ^ longint'(test_name[i]));
    if (traffic_state == 0) traffic_state = 1;
    if (defl_state == 0) defl_state = 1;
    $display("dsv_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // initialize every state variable
    cycle = 0;
    last_progress = 0;
    cycles_since_release = 0;
    pass_number = 0;
    idle_left = 0;
    resets_done = 0;
    minimum_resets = 0;
    segment_first_cycle = 0;
    segment_last_cycle = 0;
    segment_records = 0;
    armed = 1'b0;
    shot_index = 0;
    target_index = 0;
    record_index = 0;
    shot_gap = 0;
    target_gap = 0;
    shot_fired = 1'b0;
    target_fired = 1'b0;
    ready_low_left = 0;
    first_stall_done = 1'b0;
    hold_report_low = 1'b0;
    shot_transfer = 1'b0;
    shot_transfer_index = 0;
    shot_waiting = 1'b0;
    target_transfer = 1'b0;
    target_transfer_index = 0;
    target_waiting = 1'b0;
    report_transfer = 1'b0;
    report_transfer_index = 0;
    seen_shot_ready = 1'b0;
    seen_target_ready = 1'b0;
    seen_report_valid = 1'b0;
    seen_report_data = '0;
    seen_defl_out = '0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    in_reset = 1'b0;
    was_in_reset = 1'b0;
    release_age = 0;
    shot_ready_risen = 1'b0;
    target_ready_risen = 1'b0;
    reset_left = 0;
    report_waiting = 1'b0;
    waiting_data = '0;
    point_index = 0;
    point_hit = 1'b0;
    point_wait = 0;

    // load the case
    choose_profile();
    load_case();
    if (test_name == "reset") plan_reset_points();

    // set the ports before the first edge
    clk = 1'b0;
    defl_previous = {defl_random(), defl_random(), defl_random(), defl_random()};
    defl_older = '0;
    defl_in = defl_previous;
    report_ready = 1'b0;
    if (random_cycles > 0) begin
      phase = PHASE_RANDOM;
      random_traffic = 1'b1;
      rst_n = 1'b1;
      shot_valid = 1'b1;
      shot_data = traffic_random();
      target_valid = 1'b1;
      target_data = traffic_random();
    end else begin
      random_traffic = 1'b0;
      start_reset(first_reset_length, "at power-on");
      shot_valid = 1'b1;
      shot_data = shot_words[0];
      target_valid = target_count > 0;
      target_data = target_words[0];
    end

    // start the clock
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none

    // Drive and sample on the falling edge, so that the bench never races the rising-edge registers of the design.
    forever begin
      @(negedge clk);
      sample_and_check();
      drive_report();
      drive_shots();
      drive_targets();
      control();
    end
  end

endmodule
