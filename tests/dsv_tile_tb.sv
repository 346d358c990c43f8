// Asity-DSV tile testbench
`timescale 1ns/1ps

module dsv_tile_tb;

  // tile geometry
  localparam int LANES = 2;
  localparam int ROWS = 10;
  localparam int TAPS = 5;
  localparam int CODES = 16;
  localparam int KERNEL_ADDR = 16;
  localparam int PIXEL_MAX = 65535;

  // run sizes
  localparam int MAX_COLUMNS = 16;
  localparam int STRIPES = 640;
  localparam int RESET_EVERY = 32;
  localparam int FLAG_LIMIT = 100;
  localparam int IDLE_CYCLES = 100;
  localparam longint CYCLE_LIMIT = 200000;

  // kinds of stripe
  typedef enum int {
    PLAN_PROBE,
    PLAN_PARTIAL,
    PLAN_NONE,
    PLAN_RESET_NONE,
    PLAN_RESET_WINDOWS,
    PLAN_RESET_KERNEL
  } plan_t;

  // ports
  logic clk;
  logic rst;
  logic col_valid;
  logic col_flush;
  logic col_copy;
  logic [ROWS*16-1:0] col_pixels;
  logic [LANES*4-1:0] col_codes;
  logic cfg_valid;
  logic cfg_copy;
  logic [4:0] cfg_addr;
  logic [39:0] cfg_data;
  wire flag_valid;
  wire [LANES-1:0] flag_under;
  wire [LANES-1:0] flag_over;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  dsv_tile dut (
    .clk(clk),
    .rst(rst),
    .col_valid(col_valid),
    .col_flush(col_flush),
    .col_copy(col_copy),
    .col_pixels(col_pixels),
    .col_codes(col_codes),
    .cfg_valid(cfg_valid),
    .cfg_copy(cfg_copy),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flag_valid(flag_valid),
    .flag_under(flag_under),
    .flag_over(flag_over),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // configuration copies as the specification gives them
  int kernel [2][TAPS];
  int window_low [2][CODES];
  int window_high [2][CODES];

  // planned stripes, two slots: one being sent, one being configured
  int slot_columns [2];
  int slot_number [2];
  int slot_copy [2];
  plan_t slot_plan [2];
  int slot_pixels [2][MAX_COLUMNS][ROWS];
  int slot_codes [2][MAX_COLUMNS][LANES];
  logic [LANES-1:0] slot_under [2][MAX_COLUMNS];
  logic [LANES-1:0] slot_over [2][MAX_COLUMNS];
  int slot_write_addr [2][$];
  logic [39:0] slot_write_data [2][$];

  // expected flags, in column order
  longint expect_entry [$];
  logic [LANES-1:0] expect_under [$];
  logic [LANES-1:0] expect_over [$];
  int expect_copy [$];
  string expect_place [$];
  int outstanding [2];

  // columns that entered since reset, with the cycle of each
  longint entry_cycle [$];

  // run settings
  real period_ns;
  real low_ns;
  real high_ns;
  longint unsigned seed;
  longint unsigned random_state;

  // run state
  longint cycle;
  longint last_progress;
  int stripes_planned;
  int stripes_sent;
  int resets_done;
  int reset_phase;
  int reset_left;
  int after_reset;
  int next_copy;
  longint flags_checked;
  longint flags_raised;
  int probes;
  int reset_at;

  // engines
  logic planned;
  logic sending;
  int send_slot;
  int send_column;
  int send_gap;
  logic configuring;
  int config_slot;
  int config_gap;
  longint last_config_cycle;
  int flush_left;
  int idle_left;
  logic finishing;
  int finish_idle;

  // driven inputs and what the tile sampled at the last edge
  logic driven_col;
  logic driven_flush;
  int driven_slot;
  int driven_column;
  logic driven_cfg;
  logic rst_sampled;
  logic rst_sampled_before;

  // pseudo-random numbers
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int between(int low, int high);
    longint unsigned value;
    value = next_random();
    return low + int'({1'b0, value[62:32]} % (high - low + 1));
  endfunction

  function automatic logic chance(int out_of_256);
    longint unsigned value;
    value = next_random();
    return int'(value[39:32]) < out_of_256;
  endfunction

  // Stop this process as well, because the simulator completes the time step after $finish.
  task automatic stop();
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(string message);
    $display("dsv_tile_tb: cycle %0d, stripes sent %0d, resets %0d, flags checked %0d, flags pending %0d",
             cycle, stripes_sent, resets_done, flags_checked, expect_entry.size());
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    stop();
  endtask

  // arithmetic of the specification
  function automatic int saturate(longint value);
    return (value > longint'(PIXEL_MAX)) ? PIXEL_MAX : int'(value);
  endfunction

  function automatic longint vertical_sum(int slot, int column, int lane, int copy);
    longint sum;
    sum = longint'(kernel[copy][0]) * slot_pixels[slot][column][lane + 4];
    for (int k = 1; k < TAPS; k++)
      sum = sum + longint'(kernel[copy][k]) * (slot_pixels[slot][column][lane + 4 - k] + slot_pixels[slot][column][lane + 4 + k]);
    return sum;
  endfunction

  function automatic int vertical(int slot, int column, int lane, int copy);
    return saturate((vertical_sum(slot, column, lane, copy) + 128) >> 8);
  endfunction

  // Fill in the horizontal results of a stripe, zero outside it
  task automatic respond(int slot, output int response [MAX_COLUMNS][LANES]);
    int copy;
    int columns;
    int values [MAX_COLUMNS + 8][LANES];
    longint sum;
    copy = slot_copy[slot];
    columns = slot_columns[slot];
    for (int x = 0; x < MAX_COLUMNS + 8; x++)
      for (int lane = 0; lane < LANES; lane++)
        values[x][lane] = (x >= 4 && x < columns + 4) ? vertical(slot, x - 4, lane, copy) : 0;
    for (int x = 0; x < columns; x++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sum = longint'(kernel[copy][0]) * values[x + 4][lane];
        for (int k = 1; k < TAPS; k++)
          sum = sum + longint'(kernel[copy][k]) * (values[x + 4 - k][lane] + values[x + 4 + k][lane]);
        response[x][lane] = saturate((sum + 128) >> 8);
      end
    end
  endtask

  task automatic compare(int slot);
    int response [MAX_COLUMNS][LANES];
    int copy;
    int code;
    respond(slot, response);
    copy = slot_copy[slot];
    for (int x = 0; x < slot_columns[slot]; x++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        code = slot_codes[slot][x][lane];
        slot_under[slot][x][lane] = response[x][lane] < window_low[copy][code];
        slot_over[slot][x][lane] = response[x][lane] > window_high[copy][code];
      end
    end
  endtask

  // configuration copies after reset
  task automatic reset_copies();
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < TAPS; k++) kernel[copy][k] = 0;
      for (int code = 0; code < CODES; code++) begin
        window_low[copy][code] = 0;
        window_high[copy][code] = PIXEL_MAX;
      end
    end
  endtask

  // configuration writes, applied to the copy as they are planned
  task automatic plan_kernel(int slot, int values [TAPS]);
    logic [39:0] data;
    data = '0;
    for (int k = 0; k < TAPS; k++) begin
      data[8*k +: 8] = 8'(values[k]);
      kernel[slot_copy[slot]][k] = values[k];
    end
    slot_write_addr[slot].push_back(KERNEL_ADDR);
    slot_write_data[slot].push_back(data);
  endtask

  task automatic plan_window(int slot, int code, int low, int high);
    slot_write_addr[slot].push_back(code);
    slot_write_data[slot].push_back({8'd0, 16'(high), 16'(low)});
    window_low[slot_copy[slot]][code] = low;
    window_high[slot_copy[slot]][code] = high;
  endtask

  // random values of several scales
  function automatic int scaled_value();
    return int'(next_random() >> 48) >> between(0, 16);
  endfunction

  task automatic random_kernel(output int values [TAPS]);
    int mode;
    mode = between(0, 9);
    for (int k = 0; k < TAPS; k++) begin
      case (mode)
        0, 1, 2: values[k] = between(0, 255);
        3: values[k] = between(0, 15);
        4: values[k] = chance(80) ? between(1, 255) : 0;
        5: values[k] = 255;
        6: values[k] = (k == 0) ? between(128, 255) : between(0, 63);
        7: values[k] = (k == 0) ? 0 : between(0, 255);
        8: values[k] = between(200, 255);
        default: values[k] = (k == between(0, TAPS - 1)) ? between(1, 255) : 0;
      endcase
    end
  endtask

  task automatic random_pixels(int slot, int columns, int first_mode, int second_mode);
    int mode;
    int bits;
    bits = between(1, 16);
    for (int x = 0; x < columns; x++) begin
      mode = chance(128) ? first_mode : second_mode;
      for (int row = 0; row < ROWS; row++) begin
        case (mode)
          0: slot_pixels[slot][x][row] = between(0, PIXEL_MAX);
          1: slot_pixels[slot][x][row] = between(0, (1 << bits) - 1);
          2: slot_pixels[slot][x][row] = chance(50) ? between(0, PIXEL_MAX) : 0;
          3: slot_pixels[slot][x][row] = PIXEL_MAX;
          4: slot_pixels[slot][x][row] = PIXEL_MAX - between(0, (1 << bits) - 1);
          default: slot_pixels[slot][x][row] = 0;
        endcase
      end
    end
  endtask

  // Put the vertical sum of every pixel exactly on half a step or just below it
  // The outer row of each lane belongs to that lane alone, so it moves one sum without the other.
  // The outer coefficient must be odd.
  task automatic round_vertical(int slot);
    int copy;
    int inverse;
    int row;
    int remainder;
    int target;
    int step;
    int pixel;
    copy = slot_copy[slot];
    inverse = 1;
    for (int i = 1; i < 256; i += 2)
      if ((kernel[copy][TAPS - 1] * i) % 256 == 1) inverse = i;
    for (int x = 0; x < slot_columns[slot]; x++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row = (lane == 0) ? 0 : ROWS - 1;
        remainder = int'(vertical_sum(slot, x, lane, copy) % 256);
        target = chance(128) ? 127 : 128;
        step = (((target - remainder + 256) % 256) * inverse) % 256;
        pixel = slot_pixels[slot][x][row] + step;
        if (pixel > PIXEL_MAX) pixel = pixel - 256;
        slot_pixels[slot][x][row] = pixel;
      end
    end
  endtask

  // Give every code once to each lane over the first 16 columns
  task automatic spread_codes(int slot, int columns);
    int order [CODES];
    int other [CODES];
    int swap;
    int j;
    for (int code = 0; code < CODES; code++) begin
      order[code] = code;
      other[code] = code;
    end
    for (int code = CODES - 1; code > 0; code--) begin
      j = between(0, code);
      swap = order[code];
      order[code] = order[j];
      order[j] = swap;
      j = between(0, code);
      swap = other[code];
      other[code] = other[j];
      other[j] = swap;
    end
    for (int x = 0; x < columns; x++) begin
      slot_codes[slot][x][0] = (x < CODES) ? order[x] : between(0, CODES - 1);
      slot_codes[slot][x][1] = (x < CODES) ? other[x] : between(0, CODES - 1);
    end
  endtask

  // distance from a window edge
  function automatic int near();
    case (between(0, 4))
      0, 1: return 1;
      2: return between(2, 3);
      default: return 1 + between(0, (1 << between(0, 15)) - 1);
    endcase
  endfunction

  // Place a window edge next to the response of one pixel of the code
  task automatic probe_window(int slot, int code, int response [MAX_COLUMNS][LANES]);
    int value;
    int low;
    int high;
    int found;
    found = 0;
    value = 0;
    for (int x = slot_columns[slot] - 1; x >= 0; x--)
      for (int lane = 0; lane < LANES; lane++)
        if (slot_codes[slot][x][lane] == code && (found == 0 || chance(64))) begin
          value = response[x][lane];
          found = 1;
        end
    if (found == 0) begin
      low = scaled_value();
      high = low + scaled_value();
    end else begin
      case (between(0, 3))
        0: begin
          low = value;
          high = value;
        end
        1: begin
          low = value + near();
          high = low + scaled_value();
        end
        2: begin
          high = value - near();
          low = high - scaled_value();
        end
        default: begin
          low = value - near() + 1;
          high = value + near() - 1;
        end
      endcase
    end
    if (low < 0) low = 0;
    if (high > PIXEL_MAX) high = PIXEL_MAX;
    if (low > PIXEL_MAX) low = PIXEL_MAX;
    if (high < low) high = low;
    plan_window(slot, code, low, high);
  endtask

  // Write the entries in a random order, sometimes after an earlier value that the last write replaces
  task automatic shuffle_writes(int slot);
    int count;
    int j;
    int addr;
    logic [39:0] data;
    count = slot_write_addr[slot].size();
    for (int i = count - 1; i > 0; i--) begin
      j = between(0, i);
      addr = slot_write_addr[slot][i];
      data = slot_write_data[slot][i];
      slot_write_addr[slot][i] = slot_write_addr[slot][j];
      slot_write_data[slot][i] = slot_write_data[slot][j];
      slot_write_addr[slot][j] = addr;
      slot_write_data[slot][j] = data;
    end
    if (count > 0 && chance(64)) begin
      j = between(0, count - 1);
      data = 40'(next_random());
      slot_write_addr[slot].insert(j, slot_write_addr[slot][j]);
      slot_write_data[slot].insert(j, data);
    end
  endtask

  // Plan the next stripe into a slot
  task automatic plan_stripe(int slot);
    plan_t plan;
    int values [TAPS];
    int response [MAX_COLUMNS][LANES];
    int copy;
    int count;
    int variant;
    int first;
    int low;
    int high;
    logic rounding;

    // choose the kind
    variant = reset_phase % 3;
    if (after_reset < 2)
      plan = (variant == 0) ? PLAN_RESET_NONE : PLAN_RESET_WINDOWS;
    else if (after_reset < 4)
      plan = PLAN_RESET_KERNEL;
    else if (chance(140))
      plan = PLAN_PROBE;
    else if (chance(160))
      plan = PLAN_PARTIAL;
    else
      plan = PLAN_NONE;

    copy = next_copy;
    next_copy = 1 - next_copy;
    after_reset = after_reset + 1;
    slot_plan[slot] = plan;
    slot_copy[slot] = copy;
    slot_number[slot] = stripes_planned;
    slot_write_addr[slot].delete();
    slot_write_data[slot].delete();

    case (plan)
      PLAN_PROBE: begin
        slot_columns[slot] = chance(160) ? 8 : between(4, MAX_COLUMNS);
        random_pixels(slot, slot_columns[slot], between(0, 4), between(0, 5));
        spread_codes(slot, slot_columns[slot]);
        rounding = chance(128);
        if (rounding || chance(230)) begin
          random_kernel(values);
          if (rounding) values[TAPS - 1] = values[TAPS - 1] | 1;
          plan_kernel(slot, values);
        end
        if (rounding) round_vertical(slot);
        respond(slot, response);
        for (int code = 0; code < CODES; code++) probe_window(slot, code, response);
        shuffle_writes(slot);
        probes = probes + 1;
      end
      PLAN_PARTIAL: begin
        slot_columns[slot] = between(4, MAX_COLUMNS);
        random_pixels(slot, slot_columns[slot], between(0, 5), between(0, 5));
        for (int x = 0; x < slot_columns[slot]; x++)
          for (int lane = 0; lane < LANES; lane++)
            slot_codes[slot][x][lane] = between(0, CODES - 1);
        if (chance(128)) begin
          random_kernel(values);
          plan_kernel(slot, values);
        end
        count = between(0, 3);
        first = between(0, CODES - 1);
        for (int i = 0; i < count; i++) begin
          low = scaled_value();
          high = low + scaled_value();
          plan_window(slot, (first + 5 * i) % CODES, low, (high > PIXEL_MAX) ? PIXEL_MAX : high);
        end
        shuffle_writes(slot);
      end
      PLAN_NONE: begin
        slot_columns[slot] = between(4, MAX_COLUMNS);
        random_pixels(slot, slot_columns[slot], between(0, 5), between(0, 5));
        for (int x = 0; x < slot_columns[slot]; x++)
          for (int lane = 0; lane < LANES; lane++)
            slot_codes[slot][x][lane] = between(0, CODES - 1);
      end

      // The first stripes after reset show the reset values of both copies.
      PLAN_RESET_NONE, PLAN_RESET_WINDOWS: begin
        slot_columns[slot] = MAX_COLUMNS;
        random_pixels(slot, MAX_COLUMNS, between(0, 4), 3);
        spread_codes(slot, MAX_COLUMNS);
        if (plan == PLAN_RESET_WINDOWS)
          for (int code = 0; code < CODES; code++)
            if (code % 2 == variant - 1) plan_window(slot, code, 0, 0);
        shuffle_writes(slot);
      end
      default: begin
        slot_columns[slot] = MAX_COLUMNS;
        random_pixels(slot, MAX_COLUMNS, 3, 3);
        spread_codes(slot, MAX_COLUMNS);
        for (int k = 0; k < TAPS; k++) values[k] = between(120, 255);
        plan_kernel(slot, values);
      end
    endcase

    compare(slot);
    stripes_planned = stripes_planned + 1;
    planned = 1'b1;
  endtask

  // reset
  task automatic start_reset(int length, string reason);
    rst = 1'b1;
    reset_left = length;
    resets_done = resets_done + 1;
    $display("dsv_tile_tb: reset %0d at cycle %0d for %0d edges (%s), stripes sent %0d, flags checked %0d",
             resets_done, cycle, length, reason, stripes_sent, flags_checked);
  endtask

  task automatic release_reset();
    rst = 1'b0;
    reset_copies();
    expect_entry.delete();
    expect_under.delete();
    expect_over.delete();
    expect_copy.delete();
    expect_place.delete();
    entry_cycle.delete();
    outstanding[0] = 0;
    outstanding[1] = 0;
    sending = 1'b0;
    planned = 1'b0;
    configuring = 1'b0;
    flush_left = 0;
    idle_left = 0;
    reset_phase = resets_done - 1;
    after_reset = 0;
    next_copy = between(0, 1);

    // plan the first stripe, whose writes may go in the first cycle the tile is out of reset
    config_slot = 0;
    plan_stripe(0);
    configuring = 1'b1;
    config_gap = chance(128) ? 0 : between(1, 4);
    last_config_cycle = cycle;
  endtask

  // Account for what the tile sampled at the last edge
  task automatic take_inputs();
    int slot;
    int column;
    if (driven_col && !rst_sampled_before) begin
      entry_cycle.push_back(cycle);
      if (!driven_flush) begin
        slot = driven_slot;
        column = driven_column;
        expect_entry.push_back(longint'(entry_cycle.size() - 1));
        expect_under.push_back(slot_under[slot][column]);
        expect_over.push_back(slot_over[slot][column]);
        expect_copy.push_back(slot_copy[slot]);
        expect_place.push_back($sformatf("column %0d of stripe %0d (%s, copy %0d)",
                                         column, slot_number[slot], slot_plan[slot].name(), slot_copy[slot]));
        outstanding[slot_copy[slot]] = outstanding[slot_copy[slot]] + 1;
      end
      last_progress = cycle;
    end
    if (driven_cfg && !rst_sampled_before) last_progress = cycle;
  endtask

  // Check the flags that the last edge gave
  task automatic check_flags();
    longint entry;
    longint due;
    int position;
    if (rst_sampled) return;
    if ($isunknown({flag_valid, flag_under, flag_over}))
      fail($sformatf("unknown flag outputs: valid %b under %b over %b", flag_valid, flag_under, flag_over));
    if (flag_valid) begin
      if (expect_entry.size() == 0)
        fail($sformatf("flag_valid with no column waiting for its flags (under %b over %b)", flag_under, flag_over));
      entry = expect_entry[0];
      if (longint'(entry_cycle.size()) < entry + 5)
        fail($sformatf("flags of column %0d came when only %0d columns had entered", entry, entry_cycle.size()));
      if (flag_under !== expect_under[0] || flag_over !== expect_over[0])
        fail($sformatf("flags of %s: under %b over %b, expected under %b over %b",
                       expect_place[0], flag_under, flag_over, expect_under[0], expect_over[0]));
      if (flag_under != '0 || flag_over != '0) flags_raised = flags_raised + 1;
      outstanding[expect_copy[0]] = outstanding[expect_copy[0]] - 1;
      void'(expect_entry.pop_front());
      void'(expect_under.pop_front());
      void'(expect_over.pop_front());
      void'(expect_copy.pop_front());
      void'(expect_place.pop_front());
      flags_checked = flags_checked + 1;
      last_progress = cycle;
    end

    // The flags of a column are due once four more columns have entered.
    if (expect_entry.size() == 0) return;
    entry = expect_entry[0];
    if (longint'(entry_cycle.size()) < entry + 5) return;
    position = int'(entry) + 4;
    due = entry_cycle[position];
    if (cycle - due > longint'(FLAG_LIMIT))
      fail($sformatf("flags of column %0d missing %0d cycles after the fourth column behind it", entry, FLAG_LIMIT));
  endtask

  // Drive junk on every input that its valid does not qualify
  task automatic idle_inputs();
    col_valid = 1'b0;
    col_flush = next_random() >> 63;
    col_copy = next_random() >> 63;
    for (int i = 0; i < ROWS; i++) col_pixels[16*i +: 16] = 16'(next_random() >> 48);
    col_codes = 8'(next_random() >> 56);
    cfg_valid = 1'b0;
    cfg_copy = next_random() >> 63;
    cfg_addr = 5'(next_random() >> 59);
    cfg_data = 40'(next_random());
  endtask

  // configuration engine
  task automatic drive_config();
    if (!configuring) return;
    if (outstanding[slot_copy[config_slot]] != 0) return;
    if (config_gap > 0) begin
      config_gap = config_gap - 1;
      return;
    end
    if (slot_write_addr[config_slot].size() == 0) begin
      configuring = 1'b0;
      return;
    end
    cfg_valid = 1'b1;
    cfg_copy = 1'(slot_copy[config_slot]);
    cfg_addr = 5'(slot_write_addr[config_slot].pop_front());
    cfg_data = slot_write_data[config_slot].pop_front();
    driven_cfg = 1'b1;
    last_config_cycle = cycle + 1;
    config_gap = chance(200) ? 0 : between(1, 3);
    if (slot_write_addr[config_slot].size() == 0) configuring = 1'b0;
  endtask

  // Send one flush column
  task automatic drive_flush();
    col_valid = 1'b1;
    col_flush = 1'b1;
    col_copy = next_random() >> 63;
    if (chance(128)) col_pixels = '0;
    driven_col = 1'b1;
    driven_flush = 1'b1;
    flush_left = flush_left - 1;
  endtask

  // column engine
  task automatic drive_columns();
    int start;
    if (flush_left > 0) begin
      drive_flush();
      return;
    end
    if (idle_left > 0) begin
      idle_left = idle_left - 1;
      return;
    end

    // Start the next stripe once its copy is written, its first column one edge after the last write
    if (!sending) begin
      if (finishing || configuring || !planned) return;
      if (cycle - last_config_cycle < 1) return;
      sending = 1'b1;
      planned = 1'b0;
      send_slot = config_slot;
      send_column = 0;
      send_gap = 0;
      if (stripes_sent < STRIPES - 1) begin
        config_slot = 1 - config_slot;
        plan_stripe(config_slot);
        configuring = 1'b1;
        config_gap = between(0, 2);
      end
    end

    if (send_gap > 0) begin
      send_gap = send_gap - 1;
      return;
    end
    col_valid = 1'b1;
    col_flush = 1'b0;
    col_copy = 1'(slot_copy[send_slot]);
    for (int row = 0; row < ROWS; row++) col_pixels[16*row +: 16] = 16'(slot_pixels[send_slot][send_column][row]);
    for (int lane = 0; lane < LANES; lane++) col_codes[4*lane +: 4] = 4'(slot_codes[send_slot][send_column][lane]);
    driven_col = 1'b1;
    driven_flush = 1'b0;
    driven_slot = send_slot;
    driven_column = send_column;
    send_column = send_column + 1;
    if (chance(24)) send_gap = chance(32) ? between(10, 60) : between(1, 3);

    // after the stripe: nothing, flush columns, a pause, or a drain
    if (send_column == slot_columns[send_slot]) begin
      sending = 1'b0;
      stripes_sent = stripes_sent + 1;
      if (stripes_sent % 40 == 0)
        $display("dsv_tile_tb: %0d stripes sent, %0d flags checked, %0d with a flag, cycle %0d",
                 stripes_sent, flags_checked, flags_raised, cycle);
      if (stripes_sent == STRIPES) begin
        finishing = 1'b1;
        flush_left = 4;
      end else begin
        start = between(0, 9);
        if (start < 2) flush_left = between(1, 4);
        else if (start == 2) idle_left = between(5, 40);
        else if (start == 3) begin
          flush_left = 4;
          idle_left = between(20, 80);
        end
      end
    end
  endtask

  // run control
  task automatic control();
    if (rst) begin
      reset_left = reset_left - 1;
      if (reset_left == 0) release_reset();
      return;
    end

    // Reset in mid-stripe or between stripes, at intervals. Traffic goes on in the cycle that rst
    // rises, because the tile samples the beats of that cycle before its own reset register is set.
    if (!finishing && stripes_sent >= reset_at && chance(sending ? 64 : 16)) begin
      reset_at = reset_at + RESET_EVERY;
      start_reset(chance(96) ? 1 : between(2, 6), sending ? "in mid-stripe" : "between stripes");
      if (chance(128)) begin
        drive_config();
        drive_columns();
      end
      return;
    end

    drive_config();
    drive_columns();

    // finish once every flag has come and a quiet time has passed
    if (finishing && flush_left == 0 && expect_entry.size() == 0) begin
      finish_idle = finish_idle + 1;
      if (finish_idle == IDLE_CYCLES) begin
        if (probes == 0 || flags_raised == 0) fail("the run checked no flags");
        $display("dsv_tile_tb: %0d stripes, %0d probe stripes, %0d resets, %0d flags checked, %0d with a flag, %0d cycles",
                 stripes_sent, probes, resets_done, flags_checked, flags_raised, cycle);
        $display("BENCH PASS");
        stop();
      end
    end
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0) random_state = 1;
    $display("dsv_tile_tb: seed %0d, clock period %0.3f ns", seed, period_ns);

    // initialize the bench state
    cycle = 0;
    last_progress = 0;
    stripes_planned = 0;
    stripes_sent = 0;
    resets_done = 0;
    reset_phase = 0;
    after_reset = 0;
    next_copy = 0;
    flags_checked = 0;
    flags_raised = 0;
    probes = 0;
    reset_at = RESET_EVERY;
    planned = 1'b0;
    sending = 1'b0;
    send_slot = 0;
    send_column = 0;
    send_gap = 0;
    configuring = 1'b0;
    config_slot = 0;
    config_gap = 0;
    last_config_cycle = 0;
    flush_left = 0;
    idle_left = 0;
    finishing = 1'b0;
    finish_idle = 0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    driven_col = 1'b0;
    driven_flush = 1'b0;
    driven_slot = 0;
    driven_column = 0;
    driven_cfg = 1'b0;
    rst_sampled = 1'b1;
    rst_sampled_before = 1'b1;
    reset_copies();

    // hold scan off and start in reset
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    idle_inputs();
    start_reset(between(2, 6), "at power-on");

    // start the clock
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none

    // Drive and sample on the falling edge, so that the bench never races the tile's registers.
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      rst_sampled_before = rst_sampled;
      rst_sampled = rst;
      take_inputs();
      check_flags();
      driven_col = 1'b0;
      driven_cfg = 1'b0;
      idle_inputs();
      control();
      if (cycle - last_progress > 2000) fail("time-out: no column, write or flag for 2000 cycles");
      if (cycle > CYCLE_LIMIT) fail($sformatf("time-out: run exceeded %0d cycles", CYCLE_LIMIT));
    end
  end

endmodule
