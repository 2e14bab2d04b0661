module dorado_tb_model
  import dorado_pkg::*;
  import dorado_tb_pkg::*;
();

  // crossing windows, in clk edges
  localparam int STATUS_WINDOW = 12;
  localparam int ENABLE_WINDOW = 8;
  localparam int TOGGLE_WINDOW = 6;
  localparam int RESET_WINDOW = 16;
  localparam int QUIET_CYCLES = 4 * AZ_BIN_CYCLES + 500;
  localparam int MEMTEST_WINDOW = 12;
  localparam int MESSAGE_LIMIT = 40;
  localparam longint NEVER = -64'sd1000000000;

  typedef struct {
    longint at;
    reg_set_t set;
  } commit_t;

  typedef struct {
    longint at;
    bit value;
  } level_t;

  typedef struct {
    result_t result;
    int snapshot;
    int index;
  } expect_t;

  int errors;
  int messages;

  // register domain
  reg_set_t staging;
  bit enable_reg;
  commit_t commits [$];
  level_t enable_levels [$];
  longint restart_events [$];
  longint last_commit_edge;
  longint last_start_edge;
  int commit_offsets [$];

  // resets
  bit core_in_reset;
  bit axi_in_reset;
  longint core_reset_edge;
  longint core_release_edge;

  // ingest
  int expected_row;
  int expected_bin;
  bit in_progress;
  int previous_row;
  logic [191:0] snap_i [BEATS];
  logic [191:0] snap_q [BEATS];
  snap_cfg_t snap_cfg;
  bit snap_cfg_known;
  int snap_id;
  longint last_accept_edge;

  // range zone
  int zone;
  int zone_count;
  bit restart_by_reset;
  bit restart_doubtful;
  longint zone_edge;
  int zones_seen [$];

  // status, -1 where unknown
  int tag_error;
  longint tag_edge;
  longint last_error_edge;
  longint last_clear_edge;
  bit pending;
  longint pending_edge;
  int status_stamp;
  int live;
  longint live_edge;
  longint activity_edge;

  // memory self-test
  int bank_count;
  bit scan_level;
  longint test_start_edge;
  longint test_reset_edge;
  bit test_check;
  bit test_restart_done;
  int refused;
  bit start_unknown;
  longint start_unknown_edge;
  bit start_unknown_check;
  bit accepted_since_reset;
  int tests_taken;
  int starts_refused;
  int memtest_reads;

  // results
  expect_t expected [$];
  int started;
  int completed;
  int abandoned;
  int lost;
  int tag_errors;
  int outputs;
  int snapshots_out;
  longint last_output_edges [$];
  int status_reads;
  int status_checked [7];
  int status_learned;

  // arithmetic coverage
  int partial_high;
  int partial_low;
  int output_high;
  int output_low;
  int partial_half_negative;
  int partial_half_positive;
  int output_half_negative;
  int output_half_positive;

  // loop bounds are variables so that the simulator compiles these loops instead of unrolling them
  int row_count;
  int bin_count;
  int element_count;
  int az_beam_count;
  int el_beam_count;

  int az_sin [BINS][AZ_BEAMS][ELEMENTS];
  int az_cos [BINS][AZ_BEAMS][ELEMENTS];
  int el_sin [BINS][EL_BEAMS][ROWS];
  int el_cos [BINS][EL_BEAMS][ROWS];
  int partial_i [ROWS][AZ_BEAMS][BINS];
  int partial_q [ROWS][AZ_BEAMS][BINS];

  initial begin
    row_count = ROWS;
    bin_count = BINS;
    element_count = ELEMENTS;
    az_beam_count = AZ_BEAMS;
    el_beam_count = EL_BEAMS;
    errors = 0;
    messages = 0;
    staging = default_set();
    enable_reg = 1'b0;
    commits.push_back('{NEVER, default_set()});
    enable_levels.push_back('{NEVER, 1'b0});
    last_commit_edge = NEVER;
    last_start_edge = NEVER;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    core_reset_edge = 0;
    core_release_edge = NEVER;
    expected_row = 0;
    expected_bin = 0;
    in_progress = 1'b0;
    previous_row = -1;
    snap_cfg = '0;
    snap_cfg_known = 1'b0;
    snap_id = -1;
    last_accept_edge = NEVER;
    zone = 0;
    zone_count = 0;
    restart_by_reset = 1'b1;
    restart_doubtful = 1'b0;
    zone_edge = 0;
    tag_error = 0;
    tag_edge = 0;
    last_error_edge = NEVER;
    last_clear_edge = NEVER;
    pending = 1'b1;
    pending_edge = 0;
    status_stamp = 0;
    live = 0;
    live_edge = 0;
    activity_edge = 0;
    started = 0;
    completed = 0;
    abandoned = 0;
    lost = 0;
    tag_errors = 0;
    outputs = 0;
    snapshots_out = 0;
    status_reads = 0;
    foreach (status_checked[n])
      status_checked[n] = 0;
    status_learned = 0;
    bank_count = 8;
    scan_level = 1'b0;
    test_start_edge = NEVER;
    test_reset_edge = NEVER;
    test_check = 1'b0;
    test_restart_done = 1'b0;
    refused = 0;
    start_unknown = 1'b0;
    start_unknown_edge = NEVER;
    start_unknown_check = 1'b0;
    accepted_since_reset = 1'b0;
    tests_taken = 0;
    starts_refused = 0;
    memtest_reads = 0;
    partial_high = 0;
    partial_low = 0;
    output_high = 0;
    output_low = 0;
    partial_half_negative = 0;
    partial_half_positive = 0;
    output_half_negative = 0;
    output_half_positive = 0;
  end

  function automatic void fail(longint at, string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", at, text);
    else if (messages == MESSAGE_LIMIT)
      $display("BENCH FAIL further messages suppressed");
    messages++;
  endfunction

  function automatic void note(longint at, string text);
    $display("cycle %0d: %s", at, text);
  endfunction

  // register domain

  function automatic reg_set_t committed_at(longint at);
    for (int n = commits.size() - 1; n >= 0; n--) begin
      if (commits[n].at < at)
        return commits[n].set;
    end
    return default_set();
  endfunction

  function automatic reg_set_t committed_now();
    return commits[commits.size() - 1].set;
  endfunction

  function automatic bit enable_at(longint time_edge);
    for (int n = enable_levels.size() - 1; n >= 0; n--) begin
      if (enable_levels[n].at <= time_edge)
        return enable_levels[n].value;
    end
    return 1'b0;
  endfunction

  // the core sees ENABLE a few edges late, so any value within the window may apply
  function automatic bit enable_possible(longint at);
    if (enable_at(at - ENABLE_WINDOW))
      return 1'b1;
    foreach (enable_levels[n]) begin
      if (enable_levels[n].value && enable_levels[n].at >= at - ENABLE_WINDOW && enable_levels[n].at < at)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void record_commit(longint at, reg_set_t set);
    commits.push_back('{at, set});
    last_commit_edge = at;
    if (last_start_edge > at - 8)
      commit_offsets.push_back(int'(last_start_edge - at));
    pending = 1'b1;
    pending_edge = at;
    status_stamp++;
  endfunction

  function automatic void restart_event(longint at);
    // a restart inside a core reset, or just after it, is covered by the reset's own restart
    if (core_in_reset || at <= core_release_edge + 1)
      return;
    restart_events.push_back(at);
  endfunction

  function automatic void clear_event(longint at);
    if (core_in_reset || at <= core_release_edge + 1)
      return;
    last_clear_edge = at;
    if (last_error_edge >= at - TOGGLE_WINDOW)
      tag_error = -1;
    else
      tag_error = 0;
    tag_edge = at;
    status_stamp++;
  endfunction

  function automatic logic [1:0] write_accepted(longint at, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    if (axi_in_reset)
      fail(at, "write accepted while the register domain is in reset");
    if (!is_mapped(addr))
      return RESP_SLVERR;
    if (addr == ADDR_CTRL) begin
      if (strb[0]) begin
        // from release 1.1 a write with COMMIT or RESTART set leaves ENABLE as it is
        if (!data[1] && !data[2]) begin
          if (data[0] && !enable_reg)
            restart_event(at);
          if (data[0] != enable_reg)
            enable_levels.push_back('{at, data[0]});
          enable_reg = data[0];
        end
        if (data[1])
          record_commit(at, staging);
        if (data[2])
          restart_event(at);
      end
    end else if (addr == ADDR_STATUS) begin
      if (strb[0] && data[1])
        clear_event(at);
    end else if (addr == ADDR_MEMTEST) begin
      if (strb[0] && data[0])
        start_request(at, data[1]);
    end else if (is_staged(addr)) begin
      staging = staged_write(staging, addr, data, strb);
    end
    return RESP_OKAY;
  endfunction

  // bits outside mask are not judged, and bits in learn are taken from the read
  function automatic void status_expect(longint at, output logic [31:0] value, output logic [31:0] mask,
                                        output logic [31:0] learn);
    status_fields(at, value, mask, learn);
    status_reads++;
    for (int n = 0; n < 7; n++)
      status_checked[n] += int'(mask[n]);
  endfunction

  function automatic void status_fields(longint at, output logic [31:0] value, output logic [31:0] mask,
                                        output logic [31:0] learn);
    value = '0;
    mask = 32'hFFFF_FF80;
    learn = '0;

    if (core_in_reset) begin
      if (at > core_reset_edge + STATUS_WINDOW) begin
        value[3] = 1'b1;
        mask[6:1] = 6'b111111;
        value[0] = pending;
        mask[0] = at > pending_edge + STATUS_WINDOW;
      end
    end else if (at > core_release_edge + RESET_WINDOW) begin
      mask[3] = 1'b1;

      if (at > pending_edge + STATUS_WINDOW) begin
        value[0] = pending;
        mask[0] = 1'b1;
      end

      if (tag_error < 0) begin
        learn[1] = at > tag_edge + STATUS_WINDOW;
      end else if (at > tag_edge + STATUS_WINDOW) begin
        value[1] = tag_error[0];
        mask[1] = 1'b1;
      end

      // a core reset empties the core, so BUSY is judged as soon as the reset is over
      if (live > 0 && at > live_edge + STATUS_WINDOW) begin
        value[2] = 1'b1;
        mask[2] = 1'b1;
      end else if (live == 0 && at > activity_edge + QUIET_CYCLES) begin
        mask[2] = 1'b1;
      end else if (live == 0 && !accepted_since_reset && at > core_release_edge + RESET_WINDOW + STATUS_WINDOW) begin
        mask[2] = 1'b1;
      end

      if (zone < 0) begin
        learn[6:4] = {3{at > zone_edge + STATUS_WINDOW}};
      end else if (at > zone_edge + STATUS_WINDOW) begin
        value[6:4] = 3'(zone);
        mask[6:4] = 3'b111;
      end
    end
  endfunction

  function automatic void status_learn(logic [31:0] value, logic [31:0] learn, int stamp);
    if (stamp != status_stamp)
      return;
    status_learned++;
    if (learn[1])
      tag_error = int'(value[1]);
    if (learn[4]) begin
      zone = int'(value[6:4]);
      if (zone_count < 0 && committed_now().zone_length == 0)
        zone_count = 1;
    end
  endfunction

  function automatic void read_expect(longint at, logic [11:0] addr, output logic [31:0] value,
                                      output logic [31:0] mask, output logic [31:0] learn,
                                      output logic [1:0] resp);
    value = '0;
    mask = '1;
    learn = '0;
    resp = RESP_OKAY;
    if (axi_in_reset)
      fail(at, "read accepted while the register domain is in reset");
    if (!is_mapped(addr))
      resp = RESP_SLVERR;
    else if (addr == ADDR_CTRL)
      value = {31'd0, enable_reg};
    else if (addr == ADDR_STATUS)
      status_expect(at, value, mask, learn);
    else if (addr == ADDR_INFO)
      value = {8'd0, 8'(SPEC_REVISION), 8'(SPEC_FIFO_DEPTH), 6'd0, 2'(LANES)};
    else if (addr == ADDR_MEMTEST)
      memtest_expect(at, value, mask, learn);
    else
      value = staged_word(staging, addr);
  endfunction

  // memory self-test

  // with no bank count given, all eight bits are open until the first test with CHECK shows the layout
  function automatic logic [7:0] layout_banks();
    return bank_count == 0 ? 8'hFF : 8'((1 << bank_count) - 1);
  endfunction

  function automatic longint test_end_edge();
    return test_start_edge + MEMTEST_CYCLES;
  endfunction

  // core fields of a read on edge at
  function automatic void memtest_core(longint at, output logic [31:0] value, output logic [31:0] mask);
    longint finish;
    value = '0;
    mask = '1;
    if (test_start_edge == NEVER)
      return;
    finish = test_end_edge();
    if (test_reset_edge != NEVER && at > test_reset_edge + STATUS_WINDOW)
      return;

    value[1] = test_check;
    if (at <= finish) begin
      value[2] = 1'b1;
      // with CHECK the fail bits rise bank by bank while the test runs
      if (test_check) begin
        mask[4] = 1'b0;
        mask[15:8] = ~layout_banks();
      end
    end else if (at <= finish + MEMTEST_WINDOW) begin
      mask[4:2] = 3'b000;
      mask[15:8] = ~layout_banks();
    end else begin
      value[3] = 1'b1;
      value[4] = test_check;
      value[15:8] = test_check ? layout_banks() : 8'd0;
      if (test_check && bank_count == 0)
        mask[15:8] = 8'd0;
    end

    // a core reset clears the fields within the status window, but a stopped test never shows DONE
    if (test_reset_edge != NEVER) begin
      mask[2:1] = 2'b00;
      mask[4] = 1'b0;
      mask[15:8] = ~layout_banks();
      if (test_reset_edge < finish) begin
        value[3] = 1'b0;
        mask[3] = 1'b1;
      end else begin
        mask[3] = 1'b0;
      end
    end
  endfunction

  function automatic void memtest_expect(longint at, output logic [31:0] value, output logic [31:0] mask,
                                         output logic [31:0] learn);
    memtest_reads++;
    learn = '0;
    memtest_core(at, value, mask);
    if (test_check && bank_count == 0 && value[3] && mask[3])
      learn[15:8] = 8'hFF;
    value[5] = refused > 0;
    mask[5] = refused >= 0;
    if (start_unknown) begin
      mask[5:1] = 5'b00000;
      mask[15:8] = ~layout_banks();
      learn[2] = 1'b1;
      learn[5] = 1'b1;
    end
  endfunction

  function automatic void take_test(longint at, bit check);
    test_start_edge = at;
    test_reset_edge = NEVER;
    test_check = check;
    test_restart_done = 1'b0;
    refused = 0;
    tests_taken++;
    note(at, $sformatf("memory self-test started, CHECK %0d, ends on edge %0d", check, at + MEMTEST_CYCLES));
  endfunction

  // START acceptance
  function automatic void start_request(longint at, bit check);
    logic [31:0] status;
    logic [31:0] status_mask;
    logic [31:0] status_learn;
    logic [31:0] memtest;
    logic [31:0] memtest_mask;
    bit refuse;
    bit unsure;
    status_fields(at, status, status_mask, status_learn);
    memtest_core(at, memtest, memtest_mask);
    refuse = enable_reg || scan_level;
    unsure = 1'b0;
    for (int n = 2; n <= 3; n++) begin
      if (status_mask[n])
        refuse |= status[n];
      else
        unsure = 1'b1;
    end
    if (start_unknown)
      unsure = 1'b1;
    else if (memtest_mask[2])
      refuse |= memtest[2];
    else
      unsure = 1'b1;

    if (refuse) begin
      refused = 1;
      starts_refused++;
    end else if (unsure) begin
      start_unknown = 1'b1;
      start_unknown_edge = at;
      start_unknown_check = check;
    end else begin
      take_test(at, check);
    end
  endfunction

  // only the last of several STARTs of unknown outcome can leave BUSY 1 with REFUSED 0
  function automatic void memtest_learn(longint at, logic [31:0] value, logic [31:0] learn);
    if (learn[15:8] != 0 && bank_count == 0) begin
      if (value[15:8] == 8'hFF || value[15:8] == 8'h0F) begin
        bank_count = value[15:8] == 8'hFF ? 8 : 4;
        note(at, $sformatf("a test with CHECK set BANK_FAIL %02h, so the layout has %0d banks", value[15:8],
                           bank_count));
      end else begin
        fail(at, $sformatf("a test with CHECK set BANK_FAIL %02h, which is no layout's", value[15:8]));
      end
    end
    if (!start_unknown)
      return;
    start_unknown = 1'b0;
    if (value[2] && !value[5]) begin
      take_test(start_unknown_edge, start_unknown_check);
    end else if (!value[2] && value[5]) begin
      refused = 1;
      starts_refused++;
    end else begin
      fail(at, $sformatf("MEMTEST read BUSY %0d REFUSED %0d after STARTs that the bench could not judge", value[2],
                         value[5]));
      refused = -1;
    end
  endfunction

  function automatic bit test_holds_intake(longint at);
    if (test_start_edge == NEVER || at <= test_start_edge + ENABLE_WINDOW || at > test_end_edge() + 1)
      return 1'b0;
    return test_reset_edge == NEVER || at <= test_reset_edge;
  endfunction

  // resets

  function automatic void axi_reset_assert(longint at);
    axi_in_reset = 1'b1;
    staging = default_set();
    if (enable_reg)
      enable_levels.push_back('{at, 1'b0});
    enable_reg = 1'b0;
    // the core keeps its view of the committed set until the reset has been acknowledged
    commits.push_back('{at + RESET_WINDOW, default_set()});
    last_commit_edge = at + RESET_WINDOW;
    pending = 1'b1;
    pending_edge = at;
    if (last_clear_edge >= at - TOGGLE_WINDOW) begin
      tag_error = -1;
      tag_edge = at;
    end
    foreach (restart_events[n]) begin
      if (restart_events[n] >= at - TOGGLE_WINDOW)
        restart_doubtful = 1'b1;
    end
    refused = 0;
    start_unknown = 1'b0;
    status_stamp++;
  endfunction

  function automatic void axi_reset_release();
    axi_in_reset = 1'b0;
  endfunction

  function automatic void core_reset_assert(longint at);
    if (expected.size() > 0)
      note(at, $sformatf("core reset drops %0d expected results", expected.size()));
    lost += live;
    expected.delete();
    core_in_reset = 1'b1;
    core_reset_edge = at;
    in_progress = 1'b0;
    live = 0;
    expected_row = 0;
    expected_bin = 0;
    previous_row = -1;
    zone = 0;
    zone_count = 0;
    zone_edge = at;
    restart_by_reset = 1'b1;
    restart_doubtful = 1'b0;
    restart_events.delete();
    tag_error = 0;
    tag_edge = at;
    pending = 1'b1;
    pending_edge = at;
    activity_edge = at;
    if (test_start_edge != NEVER && test_reset_edge == NEVER)
      test_reset_edge = at;
    status_stamp++;
  endfunction

  function automatic void core_reset_release(longint at);
    core_in_reset = 1'b0;
    core_release_edge = at;
    activity_edge = at;
    accepted_since_reset = 1'b0;
  endfunction

  // ingest

  function automatic void ready_check(longint at, logic chan_ready);
    if (chan_ready && !core_in_reset && !in_progress && !enable_possible(at))
      fail(at, "chan_ready is 1 while intake is closed");
    if (chan_ready && test_holds_intake(at))
      fail(at, "chan_ready is 1 while the memory self-test runs");
  endfunction

  function automatic void counted_start(longint at);
    reg_set_t set;
    bit restart;
    set = committed_at(at);
    restart = restart_by_reset;
    if (test_start_edge != NEVER && test_reset_edge == NEVER && !test_restart_done && test_end_edge() + 1 < at
        && enable_at(test_end_edge())) begin
      restart = 1'b1;
      test_restart_done = 1'b1;
    end
    while (restart_events.size() > 0 && restart_events[0] < at) begin
      void'(restart_events.pop_front());
      restart = 1'b1;
    end
    restart_by_reset = 1'b0;

    if (restart_doubtful) begin
      restart_doubtful = 1'b0;
      zone = -1;
      zone_count = -1;
    end else if (restart) begin
      zone = 0;
      zone_count = 1;
    end else if (zone < 0 || zone_count < 0) begin
      zone = -1;
      zone_count = -1;
    end else if (zone_count >= int'(set.zone_length) + 1) begin
      zone = zone >= int'(set.zone_last) ? 0 : zone + 1;
      zone_count = 1;
    end else begin
      zone_count++;
    end
    zone_edge = at;
    zones_seen.push_back(zone);
    status_stamp++;
  endfunction

  function automatic void start_snapshot(longint at);
    reg_set_t set;
    set = committed_at(at);
    snap_id = started;
    started++;
    in_progress = 1'b1;
    snap_cfg_known = zone >= 0;
    snap_cfg = snapshot_config(set, zone >= 0 ? zone : 0);
    if (live == 0)
      live_edge = at;
    live++;

    if (last_commit_edge <= at && last_commit_edge > at - 8)
      commit_offsets.push_back(int'(at - last_commit_edge));
    last_start_edge = at;
    pending = last_commit_edge >= at;
    pending_edge = at;
    status_stamp++;
  endfunction

  function automatic void tag_error_event(longint at);
    tag_errors++;
    last_error_edge = at;
    if (last_clear_edge >= at - TOGGLE_WINDOW)
      tag_error = -1;
    else
      tag_error = 1;
    tag_edge = at;
    status_stamp++;
  endfunction

  function automatic void beat_accepted(longint at, logic [2:0] row, logic [3:0] bin,
                                        logic [191:0] samples_i, logic [191:0] samples_q);
    bit first;
    first = row == 3'd0 && bin == 4'd0;
    if (core_in_reset)
      fail(at, "beat accepted during core reset");
    if (!in_progress && !enable_possible(at))
      fail(at, $sformatf("beat row %0d bin %0d accepted while intake is closed", row, bin));
    activity_edge = at;
    last_accept_edge = at;
    accepted_since_reset = 1'b1;

    if (first || (previous_row >= 0 && int'(row) < previous_row))
      counted_start(at);
    previous_row = int'(row);

    if (int'(row) != expected_row || int'(bin) != expected_bin) begin
      tag_error_event(at);
      if (in_progress) begin
        in_progress = 1'b0;
        abandoned++;
        live--;
      end
      if (!first) begin
        expected_row = 0;
        expected_bin = 0;
        return;
      end
    end

    if (first)
      start_snapshot(at);
    snap_i[int'(row) * BINS + int'(bin)] = samples_i;
    snap_q[int'(row) * BINS + int'(bin)] = samples_q;
    if (bin == 4'd15) begin
      expected_bin = 0;
      expected_row = (int'(row) + 1) % ROWS;
    end else begin
      expected_bin = int'(bin) + 1;
      expected_row = int'(row);
    end
    if (row == 3'd7 && bin == 4'd15)
      complete_snapshot(at);
  endfunction

  // expected results

  function automatic void prepare_phases(snap_cfg_t cfg);
    logic [15:0] step;
    logic [15:0] phase;
    int sine;
    int cosine;
    for (int k = 0; k < bin_count; k++) begin
      for (int b = 0; b < az_beam_count; b++) begin
        step = steer_step(cfg.az_steer, b, k);
        for (int e = 0; e < element_count; e++) begin
          phase = coefficient_phase(step, cfg.az_near_base, cfg.az_near_bin, k, e, ELEMENTS - 1);
          sin_cos(phase, sine, cosine);
          az_sin[k][b][e] = sine;
          az_cos[k][b][e] = cosine;
        end
      end
      for (int b = 0; b < el_beam_count; b++) begin
        step = steer_step(cfg.el_steer, b, k);
        for (int r = 0; r < row_count; r++) begin
          phase = coefficient_phase(step, cfg.el_near_base, cfg.el_near_bin, k, r, ROWS - 1);
          sin_cos(phase, sine, cosine);
          el_sin[k][b][r] = sine;
          el_cos[k][b][r] = cosine;
        end
      end
    end
  endfunction

  function automatic int finish_partial(longint value, int shift);
    longint rounded;
    if (shift > 0 && (value & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1))) begin
      if (value < 0)
        partial_half_negative++;
      else
        partial_half_positive++;
    end
    rounded = round_shift(value, shift);
    if (rounded > 32767)
      partial_high++;
    if (rounded < -32768)
      partial_low++;
    return saturate(rounded);
  endfunction

  function automatic int finish_output(longint value, int shift);
    longint rounded;
    if (shift > 0 && (value & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1))) begin
      if (value < 0)
        output_half_negative++;
      else
        output_half_positive++;
    end
    rounded = round_shift(value, shift);
    if (rounded > 32767)
      output_high++;
    if (rounded < -32768)
      output_low++;
    return saturate(rounded);
  endfunction

  function automatic void complete_snapshot(longint at);
    int xi [ELEMENTS];
    int xq [ELEMENTS];
    longint acc_i;
    longint acc_q;
    int index;
    expect_t entry;

    in_progress = 1'b0;
    completed++;
    if (!snap_cfg_known) begin
      fail(at, $sformatf("snapshot %0d completed while the bench did not know its zone", snap_id));
      return;
    end
    prepare_phases(snap_cfg);

    // azimuth pass
    for (int r = 0; r < row_count; r++) begin
      for (int k = 0; k < bin_count; k++) begin
        for (int e = 0; e < element_count; e++) begin
          xi[e] = sample(snap_i[r * BINS + k], e);
          xq[e] = sample(snap_q[r * BINS + k], e);
        end
        for (int b = 0; b < az_beam_count; b++) begin
          acc_i = 0;
          acc_q = 0;
          for (int e = 0; e < element_count; e++) begin
            acc_i += longint'(xi[e]) * az_cos[k][b][e] + longint'(xq[e]) * az_sin[k][b][e];
            acc_q += longint'(xq[e]) * az_cos[k][b][e] - longint'(xi[e]) * az_sin[k][b][e];
          end
          partial_i[r][b][k] = finish_partial(acc_i, int'(snap_cfg.az_shift));
          partial_q[r][b][k] = finish_partial(acc_q, int'(snap_cfg.az_shift));
        end
      end
    end

    // elevation pass, in output order
    index = 0;
    for (int a = 0; a < az_beam_count; a++) begin
      for (int k = 0; k < bin_count; k++) begin
        for (int b = 0; b < el_beam_count; b++) begin
          acc_i = 0;
          acc_q = 0;
          for (int r = 0; r < row_count; r++) begin
            acc_i += longint'(partial_i[r][a][k]) * el_cos[k][b][r] + longint'(partial_q[r][a][k]) * el_sin[k][b][r];
            acc_q += longint'(partial_q[r][a][k]) * el_cos[k][b][r] - longint'(partial_i[r][a][k]) * el_sin[k][b][r];
          end
          entry.result.beam = 9'(a * EL_BEAMS + b);
          entry.result.bin = 4'(k);
          entry.result.i = 16'(finish_output(acc_i, int'(snap_cfg.out_shift)));
          entry.result.q = 16'(finish_output(acc_q, int'(snap_cfg.out_shift)));
          entry.snapshot = snap_id;
          entry.index = index;
          expected.push_back(entry);
          index++;
        end
      end
    end
  endfunction

  // detector side

  function automatic bit output_seen(longint at, result_t result, output int snapshot, output int index);
    expect_t entry;
    snapshot = -1;
    index = -1;
    if (expected.size() == 0) begin
      fail(at, $sformatf("result beam %0d bin %0d with no result expected", result.beam, result.bin));
      return 1'b0;
    end
    entry = expected.pop_front();
    snapshot = entry.snapshot;
    index = entry.index;
    outputs++;
    activity_edge = at;
    if (result !== entry.result)
      fail(at, $sformatf("snapshot %0d result %0d: expected beam %0d bin %0d i %0d q %0d, got beam %0d bin %0d i %0d q %0d",
                           entry.snapshot, entry.index, entry.result.beam, entry.result.bin,
                           $signed(entry.result.i), $signed(entry.result.q), result.beam, result.bin,
                           $signed(result.i), $signed(result.q)));
    if (entry.index == OUTPUTS - 1) begin
      snapshots_out++;
      last_output_edges.push_back(at);
      live--;
    end
    return result === entry.result;
  endfunction

  function automatic bit idle();
    return expected.size() == 0 && !in_progress;
  endfunction

endmodule
