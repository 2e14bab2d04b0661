module dorado_tb;

  import dorado_pkg::*;
  import dorado_tb_pkg::*;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_SMALL = 1;
  localparam int DATA_EXTREME = 2;
  localparam int DATA_MINIMUM = 3;
  localparam int DATA_UNIT = 4;
  localparam int RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 4 * AZ_BIN_CYCLES + 500;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  longint cycle;
  real period_ns;

  logic         chan_valid;
  logic         chan_ready;
  logic [2:0]   chan_row;
  logic [3:0]   chan_bin;
  logic [191:0] chan_i;
  logic [191:0] chan_q;
  logic         det_valid;
  logic         det_ready;
  logic [8:0]   det_beam;
  logic [3:0]   det_bin;
  logic [15:0]  det_i;
  logic [15:0]  det_q;
  logic         scan_mode;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;

  string test;
  int seed;
  bit checking;
  longint watchdog_limit;
  longint unsigned data_state;
  longint unsigned config_state;
  int clear_writes;
  int write_latency;
  int read_latency;

  // clocks
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle++;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  dorado_bf dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready),
    .chan_row      (chan_row),
    .chan_bin      (chan_bin),
    .chan_i        (chan_i),
    .chan_q        (chan_q),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_beam      (det_beam),
    .det_bin       (det_bin),
    .det_i         (det_i),
    .det_q         (det_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  dorado_tb_chan u_chan (
    .clk        (clk),
    .chan_valid (chan_valid),
    .chan_ready (chan_ready),
    .chan_row   (chan_row),
    .chan_bin   (chan_bin),
    .chan_i     (chan_i),
    .chan_q     (chan_q)
  );

  dorado_tb_det u_det (
    .clk       (clk),
    .det_ready (det_ready)
  );

  dorado_tb_axi u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  dorado_tb_model u_model ();

  // channelizer and detector ports

  realtime clk_rise_time;
  realtime axi_rise_time;
  realtime reset_fall_time;
  bit det_held;
  result_t det_last;
  bit file_check;
  logic [47:0] file_results [$];

  initial begin
    clk_rise_time = 0;
    axi_rise_time = 0;
    reset_fall_time = 0;
    det_held = 1'b0;
    det_last = '0;
    file_check = 1'b0;
  end

  always @(posedge clk) begin
    result_t result;
    int snapshot;
    int index;
    logic [47:0] from_file;
    clk_rise_time = $realtime;
    result = {det_beam, det_bin, det_q, det_i};
    if (checking) begin
      if (!rst_n && chan_ready)
        u_model.fail(cycle, "chan_ready is 1 during core reset");
      if (!rst_n && det_valid)
        u_model.fail(cycle, "det_valid is 1 during core reset");
      if (scan_out !== 8'h00)
        u_model.fail(cycle, "scan_out is not 0 with scan_en low");
      u_model.ready_check(cycle, chan_ready);
      if (chan_valid && chan_ready)
        u_model.beat_accepted(cycle, chan_row, chan_bin, chan_i, chan_q);
      if (det_held && rst_n && (!det_valid || result !== det_last))
        u_model.fail(cycle, "detector outputs changed while det_ready was 0");
      if (rst_n && det_valid && det_ready) begin
        void'(u_model.output_seen(cycle, result, snapshot, index));
        if (file_check) begin
          if (file_results.size() == 0) begin
            u_model.fail(cycle, "result beyond the end of the vector file");
          end else begin
            from_file = file_results.pop_front();
            if (from_file[44:0] !== result)
              u_model.fail(cycle, $sformatf("vector file result %0d: expected %012h, got %012h",
                                            u_model.outputs - 1, from_file, {3'd0, result}));
          end
        end
      end
    end
    det_held = rst_n && det_valid && !det_ready;
    det_last = result;
  end

  always @(negedge rst_n) reset_fall_time = $realtime;

  // outputs move only on edges
  always @(chan_ready) begin
    if (checking && rst_n && $realtime != clk_rise_time)
      u_model.fail(cycle, "chan_ready changed between clk edges");
  end

  always @(det_valid or det_beam or det_bin or det_i or det_q) begin
    if (checking && rst_n && $realtime != clk_rise_time && $realtime != reset_fall_time)
      u_model.fail(cycle, "detector outputs changed between clk edges");
  end

  // register port

  typedef struct {
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] learn;
    logic [1:0] resp;
    int stamp;
  } read_expect_t;

  logic [1:0] write_responses [$];
  read_expect_t read_responses [$];
  bit write_due;
  bit read_due;
  bit write_held;
  bit read_held;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  longint last_write_edge;
  longint last_read_edge;

  initial begin
    write_due = 1'b0;
    read_due = 1'b0;
    write_held = 1'b0;
    read_held = 1'b0;
    held_bresp = '0;
    held_rdata = '0;
    held_rresp = '0;
    last_write_edge = -1;
    last_read_edge = -1;
  end

  always @(posedge axi_clk) begin
    read_expect_t entry;
    logic [1:0] resp;
    axi_rise_time = $realtime;
    if (checking && !scan_mode) begin
      if (!axi_rst_n) begin
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
          u_model.fail(cycle, "write handshake during register reset");
        if (s_axi_arvalid && s_axi_arready)
          u_model.fail(cycle, "read handshake during register reset");
        if (s_axi_bvalid || s_axi_rvalid)
          u_model.fail(cycle, "response valid during register reset");
        write_responses.delete();
        read_responses.delete();
        clear_writes = 0;
        write_due = 1'b0;
        read_due = 1'b0;
        write_held = 1'b0;
        read_held = 1'b0;
      end else begin
        if (s_axi_awready !== s_axi_wready)
          u_model.fail(cycle, "awready and wready differ");
        if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
          u_model.fail(cycle, "AW or W taken without the other");
        if (s_axi_awready && s_axi_bvalid)
          u_model.fail(cycle, "awready high while a write response is waiting");
        if (s_axi_arready && s_axi_rvalid)
          u_model.fail(cycle, "arready high while a read response is waiting");
        if (write_due && !s_axi_bvalid)
          u_model.fail(cycle, "bvalid did not follow on the cycle after the write");
        if (read_due && !s_axi_rvalid)
          u_model.fail(cycle, "rvalid did not follow on the cycle after the read");
        if (write_held && (!s_axi_bvalid || s_axi_bresp !== held_bresp))
          u_model.fail(cycle, "write response changed before bready");
        if (read_held && (!s_axi_rvalid || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
          u_model.fail(cycle, "read response changed before rready");
        write_due = 1'b0;
        read_due = 1'b0;

        // reads first, so a write on the same edge is not seen
        if (s_axi_arvalid && s_axi_arready) begin
          entry.addr = s_axi_araddr;
          entry.stamp = u_model.status_stamp;
          u_model.read_expect(cycle, s_axi_araddr, entry.value, entry.mask, entry.learn, entry.resp);
          read_responses.push_back(entry);
          read_due = 1'b1;
          last_read_edge = cycle;
        end
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
          resp = u_model.write_accepted(cycle, s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
          write_responses.push_back(resp);
          write_due = 1'b1;
          last_write_edge = cycle;
          if (s_axi_awaddr == ADDR_STATUS && s_axi_wstrb[0] && s_axi_wdata[1])
            clear_writes++;
        end

        if (s_axi_bvalid && !write_held) begin
          if (write_responses.size() == 0) begin
            u_model.fail(cycle, "write response with no write outstanding");
          end else if (s_axi_bready) begin
            resp = write_responses.pop_front();
            if (s_axi_bresp !== resp)
              u_model.fail(cycle, $sformatf("bresp %b, expected %b", s_axi_bresp, resp));
          end
        end else if (s_axi_bvalid && s_axi_bready) begin
          resp = write_responses.pop_front();
          if (s_axi_bresp !== resp)
            u_model.fail(cycle, $sformatf("bresp %b, expected %b", s_axi_bresp, resp));
        end

        if (s_axi_rvalid && read_responses.size() == 0) begin
          u_model.fail(cycle, "read response with no read outstanding");
        end else if (s_axi_rvalid && s_axi_rready) begin
          entry = read_responses.pop_front();
          if (s_axi_rresp !== entry.resp || ((s_axi_rdata ^ entry.value) & entry.mask) != 0)
            u_model.fail(cycle, $sformatf("read of %03h returned %08h resp %b, expected %08h under mask %08h resp %b",
                                          entry.addr, s_axi_rdata, s_axi_rresp, entry.value, entry.mask, entry.resp));
          if (entry.addr == ADDR_MEMTEST && s_axi_rresp === RESP_OKAY
              && s_axi_rdata[4] !== (s_axi_rdata[15:8] != 8'd0))
            u_model.fail(cycle, $sformatf("MEMTEST read %08h: FAIL is not the OR of BANK_FAIL", s_axi_rdata));
          if (entry.learn != 0 && entry.addr == ADDR_MEMTEST)
            u_model.memtest_learn(cycle, s_axi_rdata, entry.learn);
          else if (entry.learn != 0)
            u_model.status_learn(s_axi_rdata, entry.learn, entry.stamp);
        end

        write_held = s_axi_bvalid && !s_axi_bready;
        read_held = s_axi_rvalid && !s_axi_rready;
        held_bresp = s_axi_bresp;
        held_rdata = s_axi_rdata;
        held_rresp = s_axi_rresp;
      end
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid
           or s_axi_rdata or s_axi_rresp) begin
    if (checking && axi_rst_n && !scan_mode && $realtime != axi_rise_time)
      u_model.fail(cycle, "register port outputs changed between axi_clk edges");
  end

  // watchdog

  always @(posedge clk) begin
    if (cycle == watchdog_limit) begin
      u_model.fail(cycle, $sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_limit));
      report();
      $finish;
    end
  end

  // stimulus tasks

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_started(int count);
    while (u_model.started < count)
      @(posedge clk);
  endtask

  task automatic wait_snapshots(int count);
    while (u_model.snapshots_out < count)
      @(posedge clk);
  endtask

  task automatic wait_results(int count);
    while (u_model.outputs < count)
      @(posedge clk);
  endtask

  task automatic wait_taken();
    while (u_chan.pending() > 0)
      @(posedge clk);
  endtask

  task automatic wait_ready(int count);
    int run;
    run = 0;
    while (run < count) begin
      @(posedge clk);
      run = chan_ready ? run + 1 : 0;
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (18) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    u_model.core_reset_release(cycle);
    u_model.axi_reset_release();
    repeat (8) @(negedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    u_model.core_reset_assert(cycle);
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    u_model.core_reset_release(cycle);
  endtask

  task automatic assert_axi_reset();
    @(negedge clk);
    axi_rst_n = 1'b0;
    u_model.axi_reset_assert(cycle);
  endtask

  task automatic release_axi_reset();
    axi_rst_n = 1'b1;
    u_model.axi_reset_release();
  endtask

  // kind: 1 core, 2 register domain, 3 both
  task automatic pulse_reset(int kind, int length);
    @(negedge clk);
    if (kind[0]) begin
      rst_n = 1'b0;
      u_model.core_reset_assert(cycle);
    end
    if (kind[1]) begin
      axi_rst_n = 1'b0;
      u_model.axi_reset_assert(cycle);
    end
    repeat (length) @(negedge clk);
    if (kind[0])
      release_core_reset();
    if (kind[1])
      release_axi_reset();
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    u_axi.write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr);
    logic [31:0] data;
    u_axi.read(addr, data);
  endtask

  task automatic read_status();
    read_reg(ADDR_STATUS);
  endtask

  task automatic read_all();
    read_reg(ADDR_CTRL);
    read_reg(ADDR_STATUS);
    read_reg(ADDR_INFO);
    read_reg(ADDR_MEMTEST);
    for (int addr = 'h010; addr < 'h180; addr += 4) begin
      if (is_staged(12'(addr)))
        read_reg(12'(addr));
    end
  endtask

  // part 0 holds zone, shifts and azimuth steering
  task automatic program_part(reg_set_t set, int part);
    if (part == 0) begin
      write_reg(ADDR_ZONE, staged_word(set, ADDR_ZONE));
      write_reg(ADDR_SHIFT, staged_word(set, ADDR_SHIFT));
      for (int n = 0; n < 4; n++)
        write_reg(ADDR_AZ_STEER + 12'(4 * n), {16'd0, set.az_steer[n]});
    end else begin
      for (int n = 0; n < 4; n++)
        write_reg(ADDR_EL_STEER + 12'(4 * n), {16'd0, set.el_steer[n]});
      for (int z = 0; z < ZONES; z++) begin
        write_reg(ADDR_AZ_NEAR + 12'(8 * z), {16'd0, set.az_near_base[z]});
        write_reg(ADDR_AZ_NEAR + 12'(8 * z + 4), {16'd0, set.az_near_bin[z]});
        write_reg(ADDR_EL_NEAR + 12'(8 * z), {16'd0, set.el_near_base[z]});
        write_reg(ADDR_EL_NEAR + 12'(8 * z + 4), {16'd0, set.el_near_bin[z]});
      end
    end
  endtask

  task automatic program_set(reg_set_t set);
    program_part(set, 0);
    program_part(set, 1);
  endtask

  // from release 1.1 a CTRL write with COMMIT set leaves ENABLE as it is, so the commit and the enable are two
  // writes, the commit first so that intake opens with the new set in place
  task automatic commit(bit enable);
    write_reg(ADDR_CTRL, CTRL_COMMIT);
    if (enable)
      write_reg(ADDR_CTRL, CTRL_ENABLE);
  endtask

  function automatic logic [15:0] random_word();
    return 16'(next_random(config_state));
  endfunction

  function automatic reg_set_t random_set(int zone_length, int zone_last, int az_shift, int out_shift);
    reg_set_t set;
    set.zone_length = 16'(zone_length);
    set.zone_last = 3'(zone_last);
    set.az_shift = 4'(az_shift);
    set.out_shift = 5'(out_shift);
    for (int n = 0; n < 4; n++) begin
      set.az_steer[n] = random_word();
      set.el_steer[n] = random_word();
    end
    for (int z = 0; z < ZONES; z++) begin
      set.az_near_base[z] = random_word();
      set.az_near_bin[z] = random_word();
      set.el_near_base[z] = random_word();
      set.el_near_bin[z] = random_word();
    end
    return set;
  endfunction

  function automatic logic [191:0] make_lanes(int style);
    logic [191:0] lanes;
    logic [11:0] value;
    for (int e = 0; e < ELEMENTS; e++) begin
      case (style)
        DATA_SMALL: value = 12'(random_below(data_state, 9) - 4);
        DATA_EXTREME: value = random_below(data_state, 2) == 0 ? 12'h7FF : 12'h800;
        DATA_MINIMUM: value = 12'h800;
        DATA_UNIT: value = 12'(random_below(data_state, 3) - 1);
        default: value = 12'(next_random(data_state));
      endcase
      lanes[12 * e +: 12] = value;
    end
    return lanes;
  endfunction

  task automatic push_beat(int row, int bin, int style);
    beat_t beat;
    beat.row = 3'(row);
    beat.bin = 4'(bin);
    beat.i = make_lanes(style);
    beat.q = make_lanes(style);
    u_chan.push(beat);
  endtask

  // beats of one snapshot
  task automatic push_beats(int first, int last, int style);
    for (int n = first; n <= last; n++)
      push_beat(n / BINS, n % BINS, style);
  endtask

  task automatic push_snapshot(int style);
    push_beats(0, BEATS - 1, style);
  endtask

  task automatic expect_pending_beats(int count, string what);
    if (u_chan.pending() != count)
      u_model.fail(cycle, $sformatf("%s: %0d beats still offered, expected %0d", what, u_chan.pending(), count));
  endtask

  task automatic report();
    $display("snapshots started %0d, completed %0d, abandoned %0d, lost to reset %0d, tag errors %0d",
             u_model.started, u_model.completed, u_model.abandoned, u_model.lost, u_model.tag_errors);
    $display("results checked %0d, whole snapshots out %0d, AXI responses lost to resets %0d",
             u_model.outputs, u_model.snapshots_out, u_axi.writes_lost + u_axi.reads_lost);
    $display("memory self-tests taken %0d, STARTs refused %0d, MEMTEST reads %0d", u_model.tests_taken,
             u_model.starts_refused, u_model.memtest_reads);
    $display("status reads %0d, fields judged: COMMIT_PENDING %0d, TAG_ERROR %0d, BUSY %0d, CORE_RESET %0d, ZONE %0d, reads learned from %0d",
             u_model.status_reads, u_model.status_checked[0], u_model.status_checked[1], u_model.status_checked[2],
             u_model.status_checked[3], u_model.status_checked[4], u_model.status_learned);
    if (u_model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", u_model.errors, test);
  endtask

  task automatic finish_run();
    longint limit;
    limit = cycle + 4 * SNAPSHOT_CYCLES;
    while (!u_model.idle() && cycle < limit)
      @(posedge clk);
    if (!u_model.idle())
      u_model.fail(cycle, $sformatf("%0d results still expected at the end of the run", u_model.expected.size()));
    wait_cycles(300);
    if (u_chan.pending() != 0)
      u_model.fail(cycle, $sformatf("%0d beats were never accepted", u_chan.pending()));
    if (file_check && file_results.size() != 0)
      u_model.fail(cycle, $sformatf("%0d results of the vector file never came", file_results.size()));
    report();
    $finish;
  endtask

  // memory self-test

  // until STATUS.BUSY is known to read 0
  task automatic wait_quiet();
    while (cycle <= u_model.activity_edge + QUIET_CYCLES + 1)
      @(posedge clk);
  endtask

  // kind selects a reset placed in the first cycle of the test: 0 none, 1 core, 2 register domain, 3 both
  task automatic start_test(bit check, int kind, output longint start_edge);
    logic [1:0] resp;
    bit done;
    u_axi.to_setup();
    fork
      u_axi.write_split(ADDR_MEMTEST, MEMTEST_START | (check ? MEMTEST_CHECK : 0), 4'hF, 0, 1'b1, resp, done);
      begin
        do
          @(posedge axi_clk);
        while (!(axi_rst_n && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        start_edge = cycle;
        if (kind != 0)
          pulse_reset(kind, RESET_CYCLES);
      end
    join
  endtask

  task automatic expect_memtest(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    u_axi.read_full(ADDR_MEMTEST, 1'b0, data, resp, done);
    if (!done || ((data ^ expected) & mask) != 0)
      u_model.fail(cycle, $sformatf("%s: MEMTEST read %08h, expected %08h under mask %08h", what, data, expected, mask));
  endtask

  // DONE timing, and a START on the ending edge
  task automatic watch_test_end(longint start_edge, bit on_end);
    longint finish;
    longint present_edge;
    longint done_edge;
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;
    finish = start_edge + MEMTEST_CYCLES;
    present_edge = finish - write_latency;
    done_edge = -1;
    while (cycle < finish - 40)
      @(posedge clk);
    fork
      if (on_end) begin
        while (cycle < present_edge - 1)
          @(posedge clk);
        @(negedge clk);
        u_axi.write_split(ADDR_MEMTEST, MEMTEST_START, 4'hF, 0, 1'b1, write_resp, write_done);
        if (last_write_edge != finish)
          u_model.fail(cycle, $sformatf("the START meant for the ending edge %0d was accepted on edge %0d", finish,
                                        last_write_edge));
      end
      while (done_edge < 0 && cycle < finish + 200) begin
        u_axi.read_full(ADDR_MEMTEST, 1'b0, data, read_resp, read_done);
        if (read_done && data[3])
          done_edge = last_read_edge;
      end
    join
    $display("cycle %0d: DONE first read on edge %0d, %0d edges after the edge that took START", cycle, done_edge,
             done_edge - start_edge);
    if (done_edge <= finish || done_edge > finish + 16)
      u_model.fail(cycle, $sformatf("DONE first read on edge %0d, expected after edge %0d and by edge %0d",
                                    done_edge, finish, finish + 16));
  endtask

  // in scan mode the slave runs on clk, so these handshakes follow clk, and the model is fed here because the port
  // monitor is suspended
  task automatic scan_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    @(negedge clk);
    u_axi.awvalid = 1'b1;
    u_axi.awaddr = addr;
    u_axi.wvalid = 1'b1;
    u_axi.wdata = data;
    u_axi.wstrb = 4'hF;
    do
      @(posedge clk);
    while (!(s_axi_awready && s_axi_wready));
    resp = u_model.write_accepted(cycle, addr, data, 4'hF);
    @(negedge clk);
    u_axi.awvalid = 1'b0;
    u_axi.wvalid = 1'b0;
    u_axi.bready = 1'b1;
    do
      @(posedge clk);
    while (!s_axi_bvalid);
    if (s_axi_bresp !== resp)
      u_model.fail(cycle, $sformatf("scan mode write of %03h: bresp %b, expected %b", addr, s_axi_bresp, resp));
    @(negedge clk);
    u_axi.bready = 1'b0;
  endtask

  task automatic scan_read(logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] learn;
    logic [1:0] resp;
    @(negedge clk);
    u_axi.arvalid = 1'b1;
    u_axi.araddr = addr;
    do
      @(posedge clk);
    while (!s_axi_arready);
    u_model.read_expect(cycle, addr, value, mask, learn, resp);
    @(negedge clk);
    u_axi.arvalid = 1'b0;
    u_axi.rready = 1'b1;
    do
      @(posedge clk);
    while (!s_axi_rvalid);
    if (s_axi_rresp !== resp || ((s_axi_rdata ^ value) & mask) != 0)
      u_model.fail(cycle, $sformatf("scan mode read of %03h returned %08h resp %b, expected %08h under mask %08h",
                                    addr, s_axi_rdata, s_axi_rresp, value, mask));
    @(negedge clk);
    u_axi.rready = 1'b0;
  endtask

  // runs

  // the figure is taken once the pipeline is full, from the second snapshot on
  task automatic report_snapshot_cycles(int first);
    longint interval;
    longint edges [$];
    edges = u_model.last_output_edges;
    interval = 0;
    if (edges.size() < first + 2)
      u_model.fail(cycle, "too few whole snapshots to measure snapshot_cycles");
    for (int n = first + 1; n < edges.size(); n++) begin
      interval = edges[n] - edges[n - 1];
      if (interval != SNAPSHOT_CYCLES)
        u_model.fail(cycle, $sformatf("snapshots %0d and %0d ended %0d cycles apart, expected %0d",
                                      n - 1, n, interval, SNAPSHOT_CYCLES));
    end
    $display("FIGURE snapshot_cycles %0d", interval);
  endtask

  task automatic run_workload();
    watchdog_limit = 8 * SNAPSHOT_CYCLES + 20000;
    program_set(random_set(0, 0, 12, 15));
    commit(1'b1);
    repeat (5)
      push_snapshot(DATA_RANDOM);
    wait_started(2);
    wait_cycles(40);
    read_status();
    wait_snapshots(5);
    report_snapshot_cycles(1);
  endtask

  function automatic reg_set_t set_for_style(int style, int zone_length, int zone_last);
    case (style)
      DATA_SMALL: return random_set(zone_length, zone_last, 2 + random_below(config_state, 3), 13 + random_below(config_state, 3));
      DATA_EXTREME: return random_set(zone_length, zone_last, 12 + random_below(config_state, 2), 14 + random_below(config_state, 3));
      default: return random_set(zone_length, zone_last, 11 + random_below(config_state, 3), 13 + random_below(config_state, 4));
    endcase
  endfunction

  task automatic run_stalls();
    int styles [3];
    watchdog_limit = 20 * SNAPSHOT_CYCLES;
    u_chan.valid_percent = 40 + random_below(config_state, 50);
    u_det.ready_percent = 35 + random_below(config_state, 55);
    u_axi.ready_delay_max = 3;
    $display("channelizer valid %0d%%, detector ready %0d%%", u_chan.valid_percent, u_det.ready_percent);
    foreach (styles[n])
      styles[n] = random_below(config_state, 3);
    program_set(set_for_style(styles[0], 0, 7));
    commit(1'b1);
    foreach (styles[n])
      push_snapshot(styles[n]);
    for (int n = 1; n < 3; n++) begin
      wait_started(n);
      wait_cycles(40);
      read_status();
      program_set(set_for_style(styles[n], random_below(config_state, 2), 7));
      commit(1'b1);
      wait_cycles(40);
      read_status();
    end
    wait_snapshots(3);
  endtask

  task automatic run_tags();
    int held;
    int full;
    longint first_edge;
    longint bad_edge;
    longint edges [$];
    watchdog_limit = 18 * SNAPSHOT_CYCLES;
    program_set(random_set(0, 7, 12, 15));
    commit(1'b1);

    // a bad tag mid-snapshot, then a snapshot that loses its last beat
    push_beats(0, 2 * BINS + 4, DATA_RANDOM);
    push_beat(2, 7, DATA_RANDOM);
    push_beats(2 * BINS + 8, BEATS - 1, DATA_RANDOM);
    push_beats(0, BEATS - 2, DATA_RANDOM);
    push_snapshot(DATA_RANDOM);
    wait_taken();
    wait_snapshots(1);
    read_status();
    write_reg(ADDR_STATUS, 32'h2);
    wait_cycles(40);
    read_status();

    // a bad tag while row 0 bin 0 waits for a free memory buffer
    u_det.stop = 1'b1;
    held = u_model.outputs;
    full = u_model.completed + 2;
    push_snapshot(DATA_RANDOM);
    push_snapshot(DATA_RANDOM);
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    first_edge = u_model.last_accept_edge;
    wait_cycles(4 * AZ_BIN_CYCLES + 500);
    @(posedge clk);
    bad_edge = cycle + 1;
    push_beat(0, 3, DATA_RANDOM);
    wait_taken();

    // both memory buffers held and the other bin buffer free when the bad beat came
    if (u_model.completed != full || u_model.outputs != held)
      u_model.fail(cycle, $sformatf("%0d snapshots complete and %0d results taken at the bad beat, expected %0d and %0d",
                                    u_model.completed, u_model.outputs, full, held));
    if (bad_edge - first_edge < 4 * AZ_BIN_CYCLES)
      u_model.fail(cycle, "the bad beat came before the azimuth pass could hold at row 0 bin 0");
    if (u_model.last_accept_edge != bad_edge)
      u_model.fail(cycle, $sformatf("the bad beat was accepted on edge %0d, expected %0d", u_model.last_accept_edge,
                                    bad_edge));
    wait_cycles(100);
    read_status();

    // the dropped row 0 bin 0 frees its bin buffer, so the next snapshot fills both and waits for memory
    repeat (2)
      push_snapshot(DATA_RANDOM);
    wait_cycles(1000);
    expect_pending_beats(2 * BEATS - 2, "memory full after the abandoned snapshot");
    u_det.stop = 1'b0;

    // those two a period apart
    wait_snapshots(5);
    edges = u_model.last_output_edges;
    for (int n = 4; n < 5; n++) begin
      if (edges[n] - edges[n - 1] != SNAPSHOT_CYCLES)
        u_model.fail(cycle, $sformatf("snapshots %0d and %0d ended %0d cycles apart, expected %0d", n - 1, n,
                                      edges[n] - edges[n - 1], SNAPSHOT_CYCLES));
    end

    // a beat offered during a core reset
    u_chan.pause = 1'b1;
    push_beat(0, 0, DATA_RANDOM);
    assert_core_reset();
    u_chan.pause = 1'b0;
    repeat (RESET_CYCLES + 8)
      @(negedge clk);
    u_chan.flush();
    release_core_reset();
    wait_cycles(40);
    read_status();
  endtask

  // the slave may raise awready only after awvalid, so its latency is measured
  task automatic measure_write_latency();
    longint present_edge;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    u_axi.to_setup();
    present_edge = cycle + 1;
    u_axi.write_split(ADDR_ZONE, staged_word(u_model.staging, ADDR_ZONE), 4'hF, 0, 1'b1, resp, done);
    write_latency = int'(last_write_edge - present_edge);
    $display("writes are accepted %0d clk edges after they are presented", write_latency);
    u_axi.to_setup();
    present_edge = cycle + 1;
    u_axi.read_full(ADDR_ZONE, 1'b1, data, resp, done);
    read_latency = int'(last_read_edge - present_edge);
    $display("reads are accepted %0d clk edges after they are presented", read_latency);
  endtask

  // the commit is accepted on edge E and row 0 bin 0 on edge E + offset
  task automatic commit_across_start(int offset, int target);
    longint present_edge;
    longint commit_edge;
    logic [1:0] resp;
    bit done;
    u_axi.to_setup();
    present_edge = cycle + 5;
    commit_edge = present_edge + write_latency;
    fork
      begin
        while (cycle < commit_edge + offset - 1)
          @(posedge clk);
        u_chan.hold_at_start = 1'b0;
        wait_started(target);
        u_chan.hold_at_start = 1'b1;
      end
      begin
        while (cycle < present_edge - 1)
          @(posedge clk);
        @(negedge clk);
        // ENABLE is already 1, and a write with COMMIT set leaves it so
        u_axi.write_split(ADDR_CTRL, CTRL_COMMIT, 4'hF, 0, 1'b1, resp, done);
      end
    join
  endtask

  task automatic run_commit();
    int offsets [5];
    bit seen;
    reg_set_t next;
    offsets = '{-2, -1, 0, 1, 2};
    watchdog_limit = 16 * SNAPSHOT_CYCLES;
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    measure_write_latency();
    push_snapshot(DATA_RANDOM);
    wait_started(1);
    u_chan.hold_at_start = 1'b1;

    // half of each new set is written before the start and half after it
    foreach (offsets[n]) begin
      next = random_set(0, 3, 11 + n % 3, 13 + n % 4);
      push_snapshot(DATA_RANDOM);
      program_part(next, 0);
      while (!u_chan.at_start())
        @(posedge clk);
      wait_ready(16);
      read_status();
      commit_across_start(offsets[n], n + 2);
      program_part(next, 1);
      read_status();
    end
    u_chan.hold_at_start = 1'b0;
    wait_snapshots(6);

    foreach (u_model.commit_offsets[m])
      $display("a snapshot started %0d cycles from a commit", u_model.commit_offsets[m]);
    foreach (offsets[n]) begin
      seen = 1'b0;
      foreach (u_model.commit_offsets[m])
        seen |= u_model.commit_offsets[m] == offsets[n];
      if (!seen)
        u_model.fail(cycle, $sformatf("no snapshot started %0d cycles from a commit", offsets[n]));
    end
  endtask

  task automatic run_zones();
    int expected_zones [10];
    expected_zones = '{0, 1, 2, 3, 0, 1, 1, 2, 0, 0};
    watchdog_limit = 16 * SNAPSHOT_CYCLES;
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);

    // the fourth snapshot is abandoned and the fifth loses row 0 bin 0, and both count
    push_snapshot(DATA_RANDOM);
    push_snapshot(DATA_RANDOM);
    push_snapshot(DATA_RANDOM);
    push_beats(0, 2 * BINS + 8, DATA_RANDOM);
    push_beat(2, 12, DATA_RANDOM);
    push_beats(2 * BINS + 13, BEATS - 1, DATA_RANDOM);
    push_beats(1, 5, DATA_RANDOM);
    repeat (5)
      push_snapshot(DATA_RANDOM);

    fork
      begin
        wait_results(2 * OUTPUTS - 90);
        u_det.stop = 1'b1;
        wait_cycles(1000);
        u_det.stop = 1'b0;
      end
      begin
        for (int n = 1; n <= 8; n++) begin
          wait_started(n);
          wait_cycles(20);
          read_status();
          program_set(random_set(n >= 5 ? 1 : 0, 3, 11 + n % 3, 13 + n % 4));
          if (n == 7)
            write_reg(ADDR_CTRL, CTRL_COMMIT | CTRL_RESTART);
          else
            commit(1'b1);
        end
      end
    join
    wait_snapshots(8);
    read_status();

    if (u_model.zones_seen.size() != 10)
      u_model.fail(cycle, $sformatf("%0d counted starts, expected 10", u_model.zones_seen.size()));
    foreach (u_model.zones_seen[n]) begin
      if (n < 10 && u_model.zones_seen[n] != expected_zones[n])
        u_model.fail(cycle, $sformatf("counted start %0d ran in zone %0d, expected %0d", n, u_model.zones_seen[n],
                                      expected_zones[n]));
    end
  endtask

  task automatic run_drain();
    longint start_edge;
    longint finish;
    longint open_edge;
    watchdog_limit = 12 * SNAPSHOT_CYCLES + MEMTEST_CYCLES;
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    measure_write_latency();
    push_snapshot(DATA_RANDOM);
    push_snapshot(DATA_RANDOM);

    // ENABLE cleared mid-snapshot
    wait_started(1);
    wait_cycles(40 * AZ_BIN_CYCLES);
    write_reg(ADDR_CTRL, 32'h0);
    wait_snapshots(1);
    wait_quiet();
    expect_pending_beats(BEATS, "ENABLE cleared");
    read_status();

    // test with writes inside
    start_test(1'b0, 2, start_edge);
    finish = start_edge + MEMTEST_CYCLES;
    wait_cycles(40);
    read_reg(ADDR_MEMTEST);
    program_set(random_set(0, 3, 11, 14));
    commit(1'b0);
    write_reg(ADDR_CTRL, CTRL_RESTART);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    read_all();
    wait_cycles(2000);
    read_status();
    expect_pending_beats(BEATS, "memory self-test running with ENABLE 1");

    // end of test, intake opening
    open_edge = -1;
    fork
      watch_test_end(start_edge, 1'b0);
      begin
        while (cycle < finish - 40)
          @(posedge clk);
        while (!chan_ready && cycle < finish + 200)
          @(posedge clk);
        open_edge = cycle;
      end
    join
    $display("cycle %0d: chan_ready first sampled 1 on edge %0d, test end + %0d", cycle, open_edge, open_edge - finish);
    if (open_edge < finish + 2 || open_edge > finish + 2 + 8)
      u_model.fail(cycle, $sformatf("intake opened for edge %0d after the test ended on edge %0d", open_edge, finish));
    read_reg(ADDR_MEMTEST);

    // the channelizer stops after a whole snapshot
    wait_snapshots(2);
    read_status();
  endtask

  task automatic expect_core_ports(logic ready, string what);
    if (chan_ready !== ready || det_valid !== 1'b0)
      u_model.fail(cycle, $sformatf("%s: chan_ready %b det_valid %b, expected %b and 0", what, chan_ready,
                                    det_valid, ready));
  endtask

  // scan_mode with scan_en low bypasses the reset synchronizers, so the core follows rst_n directly
  task automatic scan_bypass();
    int edges;

    // START in scan mode
    u_axi.to_setup();
    scan_mode = 1'b1;
    u_model.scan_level = 1'b1;
    scan_write(ADDR_MEMTEST, MEMTEST_START);
    scan_read(ADDR_MEMTEST);
    u_axi.to_setup();
    scan_mode = 1'b0;
    u_model.scan_level = 1'b0;
    pulse_reset(3, RESET_CYCLES);
    wait_cycles(40);

    write_reg(ADDR_CTRL, CTRL_ENABLE);
    wait_ready(16);

    // raised where clk and axi_clk are both low, so the slave clock does not glitch
    u_axi.to_setup();
    scan_mode = 1'b1;
    u_model.scan_level = 1'b1;
    repeat (40) begin
      @(negedge clk);
      expect_core_ports(1'b1, "scan_mode high, rst_n high");
    end

    // in reset before the next edge
    rst_n = 1'b0;
    u_model.core_reset_assert(cycle);
    #(period_ns / 4.0 * 1ns);
    expect_core_ports(1'b0, "a quarter cycle after rst_n fell in scan mode");
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      expect_core_ports(1'b0, "rst_n low in scan mode");
    end

    // out of reset again
    release_core_reset();
    edges = 0;
    while (!chan_ready && edges < RESET_CYCLES) begin
      @(negedge clk);
      edges++;
    end
    $display("chan_ready rose %0d clk edges after rst_n in scan mode", edges);
    repeat (24) begin
      @(negedge clk);
      expect_core_ports(1'b1, "after rst_n rose in scan mode");
    end

    // leave scan mode under reset of both domains
    u_axi.to_setup();
    scan_mode = 1'b0;
    u_model.scan_level = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    u_model.core_reset_assert(cycle);
    u_model.axi_reset_assert(cycle);
    repeat (RESET_CYCLES)
      @(negedge clk);
    release_core_reset();
    release_axi_reset();
    wait_cycles(40);
    read_status();
  endtask

  task automatic run_core_reset();
    int base;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    watchdog_limit = 14 * SNAPSHOT_CYCLES + MEMTEST_CYCLES;
    scan_bypass();
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    repeat (3)
      push_snapshot(DATA_RANDOM);
    wait_started(2);
    wait_cycles(20 * AZ_BIN_CYCLES);
    if (u_model.outputs == 0)
      u_model.fail(cycle, "no results left before the core reset");

    // status and a commit during reset
    assert_core_reset();
    u_chan.pause = 1'b1;
    u_chan.flush();
    wait_cycles(14);
    read_status();
    commit(1'b1);
    read_status();
    while (cycle < u_model.core_reset_edge + 80)
      @(posedge clk);

    // accesses right after release
    u_axi.to_setup();
    release_core_reset();
    u_chan.pause = 1'b0;
    fork
      u_axi.read_full(ADDR_STATUS, 1'b1, data, resp, done);
      u_axi.write_split(ADDR_AZ_STEER, 32'h0000_3C3C, 4'hF, 0, 1'b1, resp, done);
    join
    read_all();

    measure_write_latency();
    memtest_resets();
    stop_in_last_cycle(1);
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    reset_in_first_slots();

    // snapshot after the stopped tests
    base = u_model.snapshots_out;
    push_snapshot(DATA_RANDOM);
    wait_snapshots(base + 1);
    read_status();

    // commit pending across a core reset
    pending_across_reset(2, 1'b0);
    pending_across_reset(6, 1'b0);
    pending_across_reset(2, 1'b1);
    pending_across_reset(6, 1'b1);
    for (int axi_edge = 1; axi_edge <= 3; axi_edge++)
      commit_into_reset(axi_edge);
  endtask

  // tests and core resets
  task automatic memtest_resets();
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;
    longint start_edge;
    int delay;
    int offset;
    int first_clear;
    bit seen_clear;
    bit before_seen;
    int refused_offsets [$];
    write_reg(ADDR_CTRL, 32'h0);
    wait_quiet();

    // Each START meets a STATUS read on its edge, from the release until CORE_RESET reads 0. The writes come every
    // three axi_clk cycles, so three releases with the STARTs one cycle later each reach every edge. The reset of the
    // next release stops the test that the last START took.
    first_clear = 1 << 30;
    delay = (write_latency - read_latency) / 2;
    for (int phase = 0; phase < 3; phase++) begin
      assert_core_reset();
      wait_cycles(14);
      write_reg(ADDR_MEMTEST, MEMTEST_START);
      expect_memtest(32'h0000_FF3E, 32'h0000_0020, "START during a core reset");
      while (cycle < u_model.core_reset_edge + RESET_CYCLES)
        @(posedge clk);
      u_axi.to_setup();
      release_core_reset();
      repeat (phase)
        u_axi.to_setup();
      seen_clear = 1'b0;
      for (int attempt = 0; attempt < 24 && !seen_clear; attempt++) begin
        u_axi.to_setup();
        fork
          begin
            repeat (delay < 0 ? -delay : 0)
              u_axi.to_setup();
            u_axi.write_split(ADDR_MEMTEST, MEMTEST_START, 4'hF, 0, 1'b1, write_resp, write_done);
          end
          begin
            repeat (delay > 0 ? delay : 0)
              u_axi.to_setup();
            u_axi.read_full(ADDR_STATUS, 1'b1, data, read_resp, read_done);
          end
        join
        if (last_write_edge != last_read_edge)
          u_model.fail(cycle, $sformatf("a START on edge %0d and a STATUS read on edge %0d did not meet",
                                        last_write_edge, last_read_edge));
        offset = int'(last_write_edge - u_model.core_release_edge);
        seen_clear = !data[3];
        if (data[3])
          refused_offsets.push_back(offset);
        else if (offset < first_clear)
          first_clear = offset;
        $display("cycle %0d: START %0d edges after the release, with CORE_RESET %0d", cycle, offset, data[3]);
      end
      if (!seen_clear)
        u_model.fail(cycle, "CORE_RESET never read 0 after the release");
      expect_memtest(32'h0000_FF3E, 32'h0000_0004, "the first START where CORE_RESET reads 0");
    end
    before_seen = 1'b0;
    foreach (refused_offsets[n])
      before_seen |= refused_offsets[n] == first_clear - 2;
    if (!before_seen)
      u_model.fail(cycle, $sformatf("no START met CORE_RESET on the axi_clk edge before the first one where it reads 0, %0d edges after the release",
                                    first_clear));

    // core reset mid-test
    wait_cycles(2000);
    write_reg(ADDR_MEMTEST, MEMTEST_START | MEMTEST_CHECK);
    expect_memtest(32'h0000_FF3E, 32'h0000_0024, "START while a test runs");
    assert_core_reset();
    repeat (3)
      read_reg(ADDR_MEMTEST);
    while (cycle < u_model.core_reset_edge + RESET_CYCLES)
      @(posedge clk);
    release_core_reset();
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0020, "after a core reset during a test");

    // resets in the first cycle
    start_test(1'b0, 1, start_edge);
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0000, "after a core reset in the first cycle of a test");
    start_test(1'b1, 3, start_edge);
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0000, "after both resets in the first cycle of a test");
    start_test(1'b1, 0, start_edge);
    wait_cycles(200);
    write_reg(ADDR_MEMTEST, MEMTEST_START);
    read_reg(ADDR_MEMTEST);
    pulse_reset(3, RESET_CYCLES);
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0000, "after both resets during a test");
  endtask

  // a test stopped by a reset in its last cycle never sets DONE, which the reads during a core reset would show
  task automatic stop_in_last_cycle(int kind);
    longint start_edge;
    start_test(1'b1, 0, start_edge);
    while (cycle < start_edge + MEMTEST_CYCLES - 1)
      @(posedge clk);
    fork
      pulse_reset(kind, RESET_CYCLES);
      if (kind == 1)
        repeat (4)
          read_reg(ADDR_MEMTEST);
    join
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0000, $sformatf("after reset kind %0d in the last cycle of a test", kind));
  endtask

  // core resets in the first slots of the azimuth pass, while lane results wait for their writes
  task automatic reset_in_first_slots();
    for (int offset = 8; offset < 48; offset++) begin
      push_beats(0, 3, DATA_RANDOM);
      wait_started(u_model.started + 1);
      while (cycle < u_model.last_start_edge + offset)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      u_model.core_reset_assert(cycle);
      u_chan.flush();
      repeat (RESET_CYCLES)
        @(negedge clk);
      release_core_reset();
      wait_cycles(RESET_CYCLES + 20);
      read_status();
    end
  endtask

  // a snapshot start that a bad tag abandons at once
  task automatic abandoned_start();
    push_beat(0, 0, DATA_RANDOM);
    push_beat(5, 5, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
  endtask

  // Both resets leave no capture behind, and each round adds a commit and the snapshot start that captures it.
  // The last set, from a COMMIT write or from a register reset, is still pending when the core reset comes.
  task automatic pending_across_reset(int rounds, bit register_reset);
    pulse_reset(3, RESET_CYCLES);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    abandoned_start();
    repeat (rounds) begin
      write_reg(ADDR_CTRL, CTRL_COMMIT);
      abandoned_start();
    end
    read_status();

    if (register_reset)
      pulse_reset(2, RESET_CYCLES);
    else
      write_reg(ADDR_CTRL, CTRL_COMMIT);
    wait_cycles(20);
    read_status();
    wait_cycles(40);
    pulse_reset(1, RESET_CYCLES);
    wait_cycles(30);
    read_status();
  endtask

  // a COMMIT accepted on the given axi_clk edge after rst_n falls, with no capture before the release
  task automatic commit_into_reset(int axi_edge);
    longint present_edge;
    longint commit_edge;
    logic [1:0] resp;
    bit done;
    pulse_reset(3, RESET_CYCLES);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    write_reg(ADDR_CTRL, CTRL_COMMIT);
    abandoned_start();
    write_reg(ADDR_CTRL, CTRL_COMMIT);
    abandoned_start();
    abandoned_start();
    read_status();

    // rst_n falls just after the axi_clk edge 2 * axi_edge clk edges ahead of the commit
    u_axi.to_setup();
    present_edge = cycle + 5;
    commit_edge = present_edge + write_latency;
    fork
      begin
        while (cycle < commit_edge - 2 * axi_edge)
          @(posedge clk);
        pulse_reset(1, RESET_CYCLES);
      end
      begin
        while (cycle < present_edge - 1)
          @(posedge clk);
        @(negedge clk);
        u_axi.write_split(ADDR_CTRL, CTRL_COMMIT, 4'hF, 0, 1'b1, resp, done);
      end
    join
    $display("cycle %0d: rst_n fell after edge %0d and the COMMIT was accepted on edge %0d", cycle,
             u_model.core_reset_edge, last_write_edge);
    if (last_write_edge != u_model.core_reset_edge + 2 * axi_edge)
      u_model.fail(cycle, $sformatf("the COMMIT meant for axi_clk edge %0d after rst_n fell was accepted %0d clk edges after the fall",
                                    axi_edge, last_write_edge - u_model.core_reset_edge));
    wait_cycles(30);
    read_status();
  endtask

  task automatic run_axi_reset();
    longint start_edge;
    watchdog_limit = 12 * SNAPSHOT_CYCLES + MEMTEST_CYCLES;
    program_set(random_set(0, 3, 11, 14));
    commit(1'b1);

    // TAG_ERROR set, clear toggle odd
    push_beat(3, 3, DATA_RANDOM);
    wait_taken();
    wait_cycles(20);
    write_reg(ADDR_STATUS, 32'h2);
    wait_cycles(20);
    push_beat(4, 4, DATA_RANDOM);
    wait_taken();
    wait_cycles(20);
    write_reg(ADDR_CTRL, CTRL_RESTART);
    read_status();

    push_snapshot(DATA_RANDOM);
    push_snapshot(DATA_RANDOM);
    wait_started(1);
    wait_cycles(30 * AZ_BIN_CYCLES);

    // accesses held through the reset are taken once it is over
    assert_axi_reset();
    fork
      begin
        repeat (4)
          @(negedge clk);
        write_reg(ADDR_AZ_STEER + 4, 32'h0000_5A5A);
      end
      begin
        repeat (4)
          @(negedge clk);
        read_reg(ADDR_SHIFT);
      end
      begin
        repeat (40)
          @(negedge clk);
        release_axi_reset();
      end
    join

    // snapshot in progress completes
    wait_snapshots(1);
    wait_cycles(3000);
    expect_pending_beats(BEATS, "register reset");
    read_all();

    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    wait_snapshots(2);
    read_status();

    // register reset in the last cycle
    write_reg(ADDR_CTRL, 32'h0);
    wait_quiet();
    read_status();
    start_test(1'b0, 0, start_edge);
    write_reg(ADDR_STATUS, 32'h2);
    write_reg(ADDR_MEMTEST, MEMTEST_START);
    wait_cycles(40);
    read_status();
    expect_memtest(32'h0000_FF3E, 32'h0000_0024, "START while a test runs");
    while (cycle < start_edge + MEMTEST_CYCLES - 1)
      @(posedge clk);
    pulse_reset(2, RESET_CYCLES);
    wait_cycles(10);
    expect_memtest(32'h0000_FF3E, 32'h0000_0008, "after a register reset in the last cycle of a test");
    read_all();

    // first write after a register reset
    pulse_reset(2, RESET_CYCLES);
    start_test(1'b0, 3, start_edge);
    wait_cycles(40);
    expect_memtest(32'h0000_FF3E, 32'h0000_0000, "after both resets in the first cycle of a test");
  endtask

  // the reset reaches edge E + offset, where E is the edge that accepts the write
  task automatic toggle_across_reset(int kind, int event_kind, int offset);
    longint present_edge;
    longint event_edge;
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    addr = event_kind == 0 ? ADDR_STATUS : ADDR_CTRL;
    // ENABLE is 1 unless the register reset comes first, and a restart or commit write leaves it as it is
    case (event_kind)
      0: data = 32'h2;
      1: data = CTRL_RESTART;
      default: data = CTRL_COMMIT;
    endcase

    push_beat(0, 0, DATA_RANDOM);
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    wait_cycles(20);

    u_axi.to_setup();
    present_edge = cycle + 5;
    event_edge = present_edge + write_latency;
    fork
      begin
        while (cycle < event_edge + offset - 1)
          @(posedge clk);
        pulse_reset(kind, RESET_CYCLES);
      end
      begin
        while (cycle < present_edge - 1)
          @(posedge clk);
        @(negedge clk);
        u_axi.write_split(addr, data, 4'hF, 0, 1'b1, resp, done);
      end
    join
    wait_cycles(30);
    read_status();
    if (kind[1]) begin
      write_reg(ADDR_ZONE, 32'h0007_0000);
      commit(1'b1);
    end

    // two counted starts
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
    read_status();
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
    read_status();
  endtask

  task automatic run_reset_min();
    int kind;
    int base;
    watchdog_limit = 12 * SNAPSHOT_CYCLES;
    program_set(random_set(0, 7, 12, 15));
    commit(1'b1);
    measure_write_latency();

    // each reset alone and both together, at random points in traffic
    for (kind = 1; kind <= 3; kind++) begin
      push_snapshot(DATA_RANDOM);
      push_snapshot(DATA_RANDOM);
      wait_cycles(200 + random_below(config_state, SNAPSHOT_CYCLES / 4));
      @(negedge clk);
      if (kind[0]) begin
        rst_n = 1'b0;
        u_model.core_reset_assert(cycle);
        u_chan.flush();
      end
      if (kind[1]) begin
        axi_rst_n = 1'b0;
        u_model.axi_reset_assert(cycle);
      end
      repeat (RESET_CYCLES)
        @(negedge clk);
      if (kind[0])
        release_core_reset();
      if (kind[1])
        release_axi_reset();
      $display("cycle %0d: reset kind %0d released", cycle, kind);
      wait_cycles(40);
      read_status();
      if (kind[1]) begin
        program_set(random_set(0, 7, 12, 15));
        commit(1'b1);
      end
    end
    // each reset alone at every clk offset across a toggle transfer
    for (kind = 1; kind <= 2; kind++) begin
      for (int event_kind = 0; event_kind < 3; event_kind++) begin
        for (int offset = -3; offset <= 6; offset++)
          toggle_across_reset(kind, event_kind, offset);
      end
    end

    // TAG_ERROR must survive a register reset with an odd number of clears behind it
    if (clear_writes % 2 == 0)
      write_reg(ADDR_STATUS, 32'h2);
    push_beat(5, 5, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
    read_status();
    pulse_reset(2, RESET_CYCLES);
    wait_cycles(40);
    read_status();
    write_reg(ADDR_ZONE, 32'h0007_0000);
    commit(1'b1);

    // and just after a core reset
    pulse_reset(1, RESET_CYCLES);
    push_beat(6, 6, DATA_RANDOM);
    wait_taken();
    wait_cycles(40);
    read_status();

    base = u_model.snapshots_out;
    push_snapshot(DATA_RANDOM);
    wait_snapshots(base + 1);
  endtask

  task automatic run_saturation();
    reg_set_t set;
    watchdog_limit = 12 * SNAPSHOT_CYCLES;
    program_set(random_set(0, 0, 0, 0));
    commit(1'b1);
    push_snapshot(DATA_EXTREME);
    push_snapshot(DATA_UNIT);
    push_snapshot(DATA_UNIT);
    push_snapshot(DATA_MINIMUM);
    wait_started(1);
    program_set(random_set(0, 0, 2, 13));
    commit(1'b1);
    wait_started(2);
    program_set(random_set(0, 0, 15, 3));
    commit(1'b1);

    // phase 0 everywhere gives the largest sums the accumulators must hold
    wait_started(3);
    set = default_set();
    set.az_shift = 4'd0;
    set.out_shift = 5'd31;
    program_set(set);
    commit(1'b1);
    wait_snapshots(4);

    $display("partial beams saturated high %0d low %0d, halves rounded positive %0d negative %0d",
             u_model.partial_high, u_model.partial_low, u_model.partial_half_positive, u_model.partial_half_negative);
    $display("results saturated high %0d low %0d, halves rounded positive %0d negative %0d",
             u_model.output_high, u_model.output_low, u_model.output_half_positive, u_model.output_half_negative);
    if (u_model.partial_high == 0 || u_model.partial_low == 0 || u_model.output_high == 0 || u_model.output_low == 0)
      u_model.fail(cycle, "saturation was not reached in both directions at both stages");
    if (u_model.partial_half_positive == 0 || u_model.partial_half_negative == 0
        || u_model.output_half_positive == 0 || u_model.output_half_negative == 0)
      u_model.fail(cycle, "rounding of exact halves was not reached for both signs at both stages");
  endtask

  // vector files
  logic [63:0] vector_regs [0:1023];
  logic [399:0] vector_beats [0:2047];
  logic [47:0] vector_results [0:65535];

  function automatic bit vector_file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_vectors();
    string base;
    int reg_count;
    int beat_count;
    int result_count;
    beat_t beat;
    // +vectors=PATH names the files without their endings; the design file of ECO 1 names the revision 1.1 copy
    if (!$value$plusargs("vectors=%s", base))
      base = "tests/cases/two_snapshots";
    $display("vector files %s.{regs,beats,out}.hex", base);
    watchdog_limit = 10 * SNAPSHOT_CYCLES;
    if (!vector_file_present({base, ".regs.hex"}) || !vector_file_present({base, ".beats.hex"})
        || !vector_file_present({base, ".out.hex"})) begin
      u_model.fail(cycle, {"cannot open the vector files ", base, ".{regs,beats,out}.hex"});
      return;
    end

    // a set top bit marks a line the file did not fill
    foreach (vector_regs[n])
      vector_regs[n] = {1'b1, 63'd0};
    foreach (vector_beats[n])
      vector_beats[n] = {1'b1, 399'd0};
    foreach (vector_results[n])
      vector_results[n] = {1'b1, 47'd0};
    $readmemh({base, ".regs.hex"}, vector_regs);
    $readmemh({base, ".beats.hex"}, vector_beats);
    $readmemh({base, ".out.hex"}, vector_results);
    reg_count = 0;
    while (reg_count < 1024 && !vector_regs[reg_count][63])
      reg_count++;
    beat_count = 0;
    while (beat_count < 2048 && !vector_beats[beat_count][399])
      beat_count++;
    result_count = 0;
    while (result_count < 65536 && !vector_results[result_count][47])
      result_count++;
    $display("vector files: %0d register writes, %0d beats, %0d results", reg_count, beat_count, result_count);
    if (reg_count == 0 || beat_count == 0 || result_count == 0) begin
      u_model.fail(cycle, "a vector file is empty");
      return;
    end

    for (int n = 0; n < reg_count; n++) begin
      if (vector_regs[n][63:44] != 0)
        u_model.fail(cycle, $sformatf("register write %0d has address %08h", n, vector_regs[n][63:32]));
      write_reg(vector_regs[n][43:32], vector_regs[n][31:0]);
    end
    for (int n = 0; n < result_count; n++)
      file_results.push_back(vector_results[n]);
    file_check = 1'b1;
    for (int n = 0; n < beat_count; n++) begin
      beat.row = vector_beats[n][398:396];
      beat.bin = vector_beats[n][395:392];
      beat.q = vector_beats[n][383:192];
      beat.i = vector_beats[n][191:0];
      u_chan.push(beat);
    end
    while (file_results.size() > 0)
      @(posedge clk);
  endtask

  // a read and a write meet on one edge when both readies are up
  task automatic same_edge_access(logic [11:0] addr, logic [31:0] value);
    int write_delay [5];
    int read_delay [5];
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    write_delay = '{0, 0, 1, 0, 2};
    read_delay = '{0, 1, 0, 2, 0};
    for (int attempt = 0; attempt < 5; attempt++) begin
      fork
        begin
          repeat (write_delay[attempt])
            @(posedge axi_clk);
          u_axi.write_split(addr, value ^ attempt, 4'hF, 0, 1'b0, write_resp, write_done);
        end
        begin
          repeat (read_delay[attempt])
            @(posedge axi_clk);
          u_axi.read_full(addr, 1'b0, data, read_resp, read_done);
        end
      join
      if (last_write_edge == last_read_edge)
        return;
    end
    u_model.fail(cycle, $sformatf("a read and a write of %03h never met on one edge", addr));
  endtask

  // AW and W presented lead axi_clk cycles apart, W first when lead is negative
  task automatic split_write(logic [11:0] addr, logic [31:0] value, int lead);
    longint both_edge;
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    u_axi.to_setup();
    both_edge = cycle + 1 + 2 * (lead < 0 ? -lead : lead);
    fork
      u_axi.write_split(addr, value, 4'hF, lead, 1'b1, write_resp, write_done);
      u_axi.read_full(addr, 1'b1, data, read_resp, read_done);
      while (cycle < both_edge) begin
        @(negedge clk);
        if (cycle < both_edge && s_axi_bvalid)
          u_model.fail(cycle, $sformatf("write of %03h answered before AW and W were both valid", addr));
      end
    join
    if (last_read_edge >= both_edge)
      u_model.fail(cycle, $sformatf("the read of %03h was not taken while AW and W were apart", addr));
    read_reg(addr);
  endtask

  function automatic logic [31:0] read_back(logic [11:0] addr, logic [31:0] value);
    if (!is_mapped(addr) || !is_staged(addr))
      return 32'd0;
    if (addr == ADDR_ZONE)
      return value & 32'h0007_FFFF;
    if (addr == ADDR_SHIFT)
      return value & 32'h0000_1F0F;
    return value & 32'h0000_FFFF;
  endfunction

  function automatic void check_write_resp(logic [11:0] addr, logic [1:0] resp, bit done);
    logic [1:0] expected;
    expected = is_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    if (!done || resp !== expected)
      u_model.fail(cycle, $sformatf("write of %03h: bresp %b, expected %b", addr, resp, expected));
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp, bit done,
                                     logic [31:0] expected);
    logic [1:0] expected_resp;
    expected_resp = is_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
    if (!done || resp !== expected_resp || data !== expected)
      u_model.fail(cycle, $sformatf("read-back of %03h: %08h resp %b, expected %08h resp %b",
                                    addr, data, resp, expected, expected_resp));
  endfunction

  // AW and W in each order, with bready and rready held low after every response
  task automatic ordered_accesses();
    int leads [6];
    int stalls [6];
    logic [11:0] first [6];
    logic [11:0] second [6];
    logic [31:0] values [logic [11:0]];
    logic [31:0] info;
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    leads = '{4, -4, 0, 7, -7, 0};
    stalls = '{3, 5, 4, 6, 3, 7};
    first = '{ADDR_AZ_STEER + 4, ADDR_EL_STEER + 8, ADDR_AZ_NEAR + 12'h24, ADDR_ZONE, ADDR_SHIFT,
              ADDR_EL_NEAR + 12'h3C};
    second = '{ADDR_EL_STEER + 12, 12'h0FC, ADDR_AZ_NEAR + 12'h50, ADDR_INFO, ADDR_EL_NEAR + 12'h08, 12'h146};
    u_axi.read(ADDR_INFO, info);

    // one access at a time
    foreach (first[n]) begin
      values[first[n]] = 32'(next_random(config_state));
      fork
        u_axi.write_offer(first[n], values[first[n]], 4'hF, leads[n], 1'b0);
        u_axi.write_response(stalls[n], write_resp, write_done);
      join
      check_write_resp(first[n], write_resp, write_done);
      fork
        u_axi.read_offer(first[n], 1'b0);
        u_axi.read_response(stalls[5 - n], data, read_resp, read_done);
      join
      check_read(first[n], data, read_resp, read_done, read_back(first[n], values[first[n]]));
    end

    // each request waits behind a held response, and the first registers are read meanwhile
    foreach (second[n])
      values[second[n]] = 32'(next_random(config_state));
    fork
      foreach (second[n])
        u_axi.write_offer(second[n], values[second[n]], 4'hF, leads[n], 1'b0);
      foreach (second[n]) begin
        u_axi.write_response(stalls[n], write_resp, write_done);
        check_write_resp(second[n], write_resp, write_done);
      end
      foreach (first[n])
        u_axi.read_offer(first[n], 1'b0);
      foreach (first[n]) begin
        u_axi.read_response(stalls[5 - n], data, read_resp, read_done);
        check_read(first[n], data, read_resp, read_done, read_back(first[n], values[first[n]]));
      end
    join

    // read back behind held responses
    fork
      foreach (second[n])
        u_axi.read_offer(second[n], 1'b0);
      foreach (second[n]) begin
        u_axi.read_response(stalls[n], data, read_resp, read_done);
        check_read(second[n], data, read_resp, read_done,
                   second[n] == ADDR_INFO ? info : read_back(second[n], values[second[n]]));
      end
    join
  endtask

  task automatic run_axi_order();
    watchdog_limit = 20000;
    ordered_accesses();
  endtask

  // CTRL command bits of release 1.1
  function automatic bit ctrl_enable_after(bit enabled, logic [2:0] value, bit lane0);
    if (!lane0 || value[1] || value[2])
      return enabled;
    return value[0];
  endfunction

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    u_axi.read_full(addr, 1'b0, data, resp, done);
    if (!done || resp !== RESP_OKAY || ((data ^ expected) & mask) != 0)
      u_model.fail(cycle, $sformatf("%s: read of %03h returned %08h resp %b, expected %08h under mask %08h resp %b",
                                    what, addr, data, resp, expected, mask, RESP_OKAY));
  endtask

  task automatic expect_intake(bit open, string what);
    repeat (64) begin
      @(negedge clk);
      if (chan_ready !== open) begin
        u_model.fail(cycle, $sformatf("%s: chan_ready %b with no snapshot in progress, expected %b", what, chan_ready,
                                      open));
        break;
      end
    end
  endtask

  // The write is made while a snapshot is in progress, so that the snapshot started after it is accepted whatever
  // ENABLE is. Two counted starts after ENABLE rises leave zone 1 with one snapshot counted, under ZONE_LENGTH 0
  // and ZONE_LAST 7, and ZONE_LENGTH 1 is staged. The next start then runs in zone 0 after a restart, in zone 1
  // after a commit alone (the committed ZONE_LENGTH 1 keeps the zone) and in zone 2 otherwise. Intake is judged at
  // chan_ready once that snapshot has been abandoned.
  task automatic ctrl_case(logic [2:0] value, bit lane0, bit enabled);
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    bit enable;
    bit committed;
    bit restarted;
    int zone;
    string start;
    string what;

    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_ZONE, 32'h0007_0000);
    commit(1'b1);
    push_beat(0, 0, DATA_RANDOM);
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    write_reg(ADDR_ZONE, 32'h0007_0001);
    if (!enabled)
      write_reg(ADDR_CTRL, 32'h0);
    wait_cycles(20);
    data = {29'(next_random(config_state)), value};
    strb = {3'(next_random(config_state)), lane0};
    start = "disabled";
    if (enabled)
      start = "enabled";
    what = $sformatf("CTRL %0d with wstrb %b from %s", value, strb, start);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'd0, enabled}, {what, ", before"});
    expect_read(ADDR_STATUS, 32'h0000_0071, 32'h0000_0010, {what, ", before"});

    u_axi.write_strobe(ADDR_CTRL, data, strb, resp);
    enable = ctrl_enable_after(enabled, value, lane0);
    committed = lane0 && value[1];
    restarted = lane0 && (value[2] || (enable && !enabled));
    zone = restarted ? 0 : committed ? 1 : 2;
    wait_cycles(20);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'd0, enable}, what);
    expect_read(ADDR_STATUS, 32'h0000_0001, {31'd0, committed}, what);

    // a snapshot started after the write
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    wait_cycles(20);
    expect_read(ADDR_STATUS, 32'h0000_0071, {25'd0, 3'(zone), 4'd0}, {what, ", after a start"});

    // a dropped beat abandons it, and intake then follows ENABLE
    push_beat(7, 7, DATA_RANDOM);
    wait_taken();
    wait_cycles(2 * AZ_BIN_CYCLES + 200);
    expect_intake(enable, what);
  endtask

  task automatic ctrl_writes();
    expect_read(ADDR_INFO, 32'hFFFF_FFFF, {8'd0, 8'(SPEC_REVISION), 8'(SPEC_FIFO_DEPTH), 6'd0, 2'(LANES)},
                "INFO with REVISION");
    for (int start = 0; start < 2; start++) begin
      for (int lane0 = 1; lane0 >= 0; lane0--) begin
        for (int value = 0; value < 8; value++)
          ctrl_case(3'(value), lane0[0], start == 0);
      end
    end
  endtask

  task automatic run_ctrl();
    watchdog_limit = 4 * SNAPSHOT_CYCLES;
    ctrl_writes();
  endtask

  task automatic run_axi();
    logic [11:0] unmapped [12];
    logic [1:0] resp;
    longint start_edge;
    unmapped = '{12'h044, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h180, 12'hFFC, 12'h001, 12'h002, 12'h003,
                 12'h105, 12'h146};
    watchdog_limit = 4 * SNAPSHOT_CYCLES + MEMTEST_CYCLES;

    // reset values and staged registers
    read_all();

    // test with CHECK beside the register checks
    u_axi.write_strobe(ADDR_MEMTEST, 32'hFFFF_FFFF, 4'b1110, resp);
    write_reg(ADDR_MEMTEST, 32'hFFFF_FFFE);
    read_reg(ADDR_MEMTEST);
    measure_write_latency();
    start_test(1'b1, 0, start_edge);
    write_reg(ADDR_MEMTEST, MEMTEST_START);
    expect_memtest(32'h0000_003E, 32'h0000_0026, "START while a test with CHECK runs");
    for (int addr = 'h010; addr < 'h180; addr += 4) begin
      if (is_staged(12'(addr))) begin
        write_reg(12'(addr), 32'(next_random(config_state)));
        read_reg(12'(addr));
      end
    end

    // byte lanes
    foreach (unmapped[n]) begin
      u_axi.write_strobe(unmapped[n], 32'hFFFF_FFFF, 4'hF, resp);
      read_reg(unmapped[n]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      u_axi.write_strobe(ADDR_ZONE, 32'(next_random(config_state)), 4'(1 << lane), resp);
      read_reg(ADDR_ZONE);
      u_axi.write_strobe(ADDR_SHIFT, 32'(next_random(config_state)), 4'(1 << lane), resp);
      read_reg(ADDR_SHIFT);
      u_axi.write_strobe(ADDR_EL_NEAR + 12'h3C, 32'(next_random(config_state)), 4'(1 << lane), resp);
      read_reg(ADDR_EL_NEAR + 12'h3C);
    end
    u_axi.write_strobe(ADDR_AZ_STEER, 32'hFFFF_FFFF, 4'h0, resp);
    read_reg(ADDR_AZ_STEER);
    read_all();

    // read-only registers and command lanes
    write_reg(ADDR_INFO, 32'hFFFF_FFFF);
    read_reg(ADDR_INFO);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFD);
    read_status();
    u_axi.write_strobe(ADDR_CTRL, 32'h7, 4'b1110, resp);
    read_reg(ADDR_CTRL);
    read_status();

    // START on the ending edge
    watch_test_end(start_edge, 1'b1);
    wait_cycles(20);
    read_reg(ADDR_MEMTEST);
    expect_memtest(32'hFFFF_FFFF, {16'd0, u_model.layout_banks(), 8'h3A}, "after a test with CHECK");

    // commit captured, then pending, and STARTs refused
    program_set(random_set(0, 3, 12, 15));
    commit(1'b1);
    read_reg(ADDR_CTRL);
    read_status();
    write_reg(ADDR_MEMTEST, MEMTEST_START);
    read_reg(ADDR_MEMTEST);
    push_beat(0, 0, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
    read_status();
    write_reg(ADDR_CTRL, 32'h0);
    wait_cycles(20);
    write_reg(ADDR_MEMTEST, MEMTEST_START);
    read_reg(ADDR_MEMTEST);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    u_axi.write_strobe(ADDR_CTRL, 32'h7, 4'b1110, resp);
    wait_cycles(30);
    read_status();
    commit(1'b1);
    read_status();
    write_reg(ADDR_CTRL, CTRL_RESTART);
    read_reg(ADDR_CTRL);

    same_edge_access(ADDR_AZ_STEER + 8, 32'h0000_A5C3);
    same_edge_access(ADDR_EL_NEAR + 4, 32'h0001_1111);

    // address and data apart, the register read while one waits
    split_write(ADDR_EL_STEER, 32'h0000_1357, 6);
    split_write(ADDR_EL_STEER + 4, 32'h0000_2468, -6);
    split_write(ADDR_AZ_STEER + 12, 32'h0000_9ABC, 2);
    split_write(ADDR_AZ_STEER + 12, 32'h0000_CDEF, -2);
    u_axi.ready_delay_max = 5;
    for (int n = 0; n < 16; n++) begin
      write_reg(ADDR_AZ_NEAR + 12'(8 * n), 32'(next_random(config_state)));
      read_reg(ADDR_AZ_NEAR + 12'(8 * (15 - n)));
    end
    u_axi.ready_delay_max = 0;
    read_all();

    // end the open snapshot
    push_beat(1, 1, DATA_RANDOM);
    wait_taken();
    wait_cycles(30);
    read_status();

    // the sign-off takes at most twelve runs, so the axi_order accesses and the ctrl writes also end this one
    ordered_accesses();
    ctrl_writes();
  endtask

  string runs [$];
  event run_start;

  initial begin
    bit known;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_mode = 1'b0;
    checking = 1'b0;
    clear_writes = 0;
    write_latency = 0;
    read_latency = 0;
    watchdog_limit = 20 * SNAPSHOT_CYCLES;
    runs = '{"workload", "stalls", "tags", "commit", "zones", "drain", "core_reset", "axi_reset", "reset_min",
             "saturation", "vectors", "axi", "axi_order", "ctrl"};
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("banks=%d", u_model.bank_count))
      u_model.bank_count = 0;
    data_state = seed_state(seed, 3);
    config_state = seed_state(seed, 5);
    $display("run %s seed %0d clk %0.3f ns, banks %0d (0 where a test with CHECK shows them)", test, seed, period_ns,
             u_model.bank_count);

    // the drivers seed themselves at time 0, so theirs are set after that
    power_on();
    u_chan.set_seed(seed);
    u_det.set_seed(seed);
    u_axi.set_seed(seed);
    known = 1'b0;
    foreach (runs[n])
      known |= runs[n] == test;
    if (!known) begin
      u_model.fail(cycle, $sformatf("no run named %s", test));
      finish_run();
    end
    -> run_start;
  end

  // one block per run keeps each compiled routine small
  initial begin
    @(run_start);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "stalls") begin
      run_stalls();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "tags") begin
      run_tags();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "commit") begin
      run_commit();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "zones") begin
      run_zones();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "drain") begin
      run_drain();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "axi_reset") begin
      run_axi_reset();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "reset_min") begin
      run_reset_min();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "saturation") begin
      run_saturation();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "vectors") begin
      run_vectors();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "axi") begin
      run_axi();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "axi_order") begin
      run_axi_order();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test == "ctrl") begin
      run_ctrl();
      finish_run();
    end
  end

endmodule
