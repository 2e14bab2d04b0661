module az_tb;
  import dorado_pkg::*;

  localparam int SNAPSHOTS = 10;
  localparam int SNAPSHOT_BINS = ROWS * BINS;
  localparam int BIN_CYCLES = ELEMENTS * AZ_SLOTS;
  localparam int SNAPSHOT_CYCLES = SNAPSHOT_BINS * BIN_CYCLES;
  localparam int DRAIN_CYCLES = 1000;
  localparam real PI = 3.14159265358979323846;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bin_valid = 1'b0;
  logic         bin_first = 1'b0;
  logic         bin_last = 1'b0;
  logic         bin_snap = 1'b0;
  logic [2:0]   bin_row = '0;
  logic [3:0]   bin_bin = '0;
  logic [191:0] bin_i = '0;
  logic [191:0] bin_q = '0;
  logic         bin_done;
  logic         abort_valid = 1'b0;
  logic         abort_snap = 1'b0;
  logic         az_take;
  logic         az_free;
  logic         az_release;
  pass_cfg_t    az_cfg;
  logic         busy;
  logic         wr_valid;
  logic         wr_last;
  logic [1:0]   wr_bank;
  logic [8:0]   wr_addr;
  logic         wr_half;
  logic [31:0]  wr_data;

  dorado_az dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_snap    (bin_snap),
    .bin_row     (bin_row),
    .bin_bin     (bin_bin),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_done    (bin_done),
    .abort_valid (abort_valid),
    .abort_snap  (abort_snap),
    .az_take     (az_take),
    .az_free     (az_free),
    .az_release  (az_release),
    .az_cfg      (az_cfg),
    .busy        (busy),
    .wr_valid    (wr_valid),
    .wr_last     (wr_last),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_half     (wr_half),
    .wr_data     (wr_data)
  );

  always #5 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // snapshots: samples, configuration, and what the pass should make of them
  int        sample_i [SNAPSHOTS][ROWS][BINS][ELEMENTS];
  int        sample_q [SNAPSHOTS][ROWS][BINS][ELEMENTS];
  pass_cfg_t snapshot_cfg [SNAPSHOTS];
  int        bins_expected [SNAPSHOTS];
  bit        written [SNAPSHOTS][ROWS][AZ_BEAMS][BINS];
  int        write_count [SNAPSHOTS];
  longint    take_cycle [SNAPSHOTS];

  function automatic int random_sample();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return -2048;
    end else if (pick == 1) begin
      return 2047;
    end
    return int'($urandom) >>> 20;
  endfunction

  task automatic make_snapshot(int snapshot, int shift, int bin_count);
    for (int row = 0; row < ROWS; row++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          sample_i[snapshot][row][bin][element] = random_sample();
          sample_q[snapshot][row][bin][element] = random_sample();
        end
      end
    end
    snapshot_cfg[snapshot].steer = {16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom)};
    snapshot_cfg[snapshot].near = {16'($urandom), 16'($urandom)};
    snapshot_cfg[snapshot].shift = 5'(shift);
    bins_expected[snapshot] = bin_count;
  endtask

  // reference arithmetic, straight from the formulas
  longint quarter_wave [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      quarter_wave[i] = longint'($floor(8191.0 * $sin(2.0 * PI * (real'(i) + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic longint rounded(longint value, int shift);
    longint result;
    result = (value + (shift > 0 ? (longint'(1) << (shift - 1)) : 0)) >>> shift;
    if (result > 32767) begin
      return 32767;
    end else if (result < -32768) begin
      return -32768;
    end
    return result;
  endfunction

  function automatic logic [31:0] partial_beam(int snapshot, int row, int beam, int bin);
    longint base;
    longint beam_step;
    longint bin_step;
    longint cross_step;
    longint steer;
    longint near;
    longint near_part;
    longint centre;
    longint phase;
    longint sine;
    longint cosine;
    longint sum_i;
    longint sum_q;
    int     quadrant;
    int     index;
    base = longint'(snapshot_cfg[snapshot].steer.base);
    beam_step = longint'(snapshot_cfg[snapshot].steer.beam);
    bin_step = longint'(snapshot_cfg[snapshot].steer.bin);
    cross_step = longint'(snapshot_cfg[snapshot].steer.cross_term);
    steer = (base + beam * beam_step + bin * bin_step + beam * bin * cross_step) % 65536;
    near = (longint'(snapshot_cfg[snapshot].near.base) + bin * longint'(snapshot_cfg[snapshot].near.bin)) % 65536;
    sum_i = 0;
    sum_q = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      centre = 2 * element - 15;
      near_part = (near * centre * centre) % 262144;
      phase = (element * steer + (near_part >> 2)) % 65536;
      quadrant = int'(phase >> 14);
      index = int'((phase >> 6) & 255);
      case (quadrant)
        0: begin sine = quarter_wave[index]; cosine = quarter_wave[255 - index]; end
        1: begin sine = quarter_wave[255 - index]; cosine = -quarter_wave[index]; end
        2: begin sine = -quarter_wave[index]; cosine = -quarter_wave[255 - index]; end
        default: begin sine = -quarter_wave[255 - index]; cosine = quarter_wave[index]; end
      endcase
      sum_i += sample_i[snapshot][row][bin][element] * cosine + sample_q[snapshot][row][bin][element] * sine;
      sum_q += sample_q[snapshot][row][bin][element] * cosine - sample_i[snapshot][row][bin][element] * sine;
    end
    return {16'(rounded(sum_q, snapshot_cfg[snapshot].shift)), 16'(rounded(sum_i, snapshot_cfg[snapshot].shift))};
  endfunction

  // ingest side: bins in the order the ingest presents them
  typedef struct {
    int snapshot;
    int row;
    int bin;
    int gap;
    int abort_delay;
    int abort_snapshot;
    int hold_buffers;
  } entry_t;

  entry_t plan [$];
  int     presented_snapshot = -1;
  bit     done_seen = 1'b0;
  bit     ingest_done = 1'b0;
  int     hold_left = 0;
  int     takes = 0;
  int     drops = 0;

  task automatic queue_bins(int snapshot, int count, int gap);
    for (int n = 0; n < count; n++) begin
      plan.push_back('{snapshot, n / BINS, n % BINS, gap == 0 ? 0 : $urandom_range(0, gap), -1, 0, 0});
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && $isunknown({bin_done, az_take, az_release, busy, wr_valid, wr_last})) begin
      $display("ERROR cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (bin_done) begin
      done_seen <= 1'b1;
    end
    if (az_take) begin
      if (!bin_valid || !bin_first) begin
        $display("ERROR cycle %0d: take without a snapshot start", cycle);
        errors++;
      end
      take_cycle[presented_snapshot] <= cycle;
      takes <= takes + 1;
    end
  end

  task automatic present(entry_t item);
    bin_valid = 1'b1;
    bin_first = item.row == 0 && item.bin == 0;
    bin_last = item.row == ROWS - 1 && item.bin == BINS - 1;
    bin_snap = 1'(item.snapshot);
    bin_row = 3'(item.row);
    bin_bin = 4'(item.bin);
    for (int element = 0; element < ELEMENTS; element++) begin
      bin_i[SAMPLE_BITS * element +: SAMPLE_BITS] = SAMPLE_BITS'(sample_i[item.snapshot][item.row][item.bin][element]);
      bin_q[SAMPLE_BITS * element +: SAMPLE_BITS] = SAMPLE_BITS'(sample_q[item.snapshot][item.row][item.bin][element]);
    end
    presented_snapshot = item.snapshot;
  endtask

  initial begin : ingest
    entry_t item;
    int     waited;
    longint presented_cycle;
    @(posedge rst_n);
    @(negedge clk);
    while (plan.size() != 0) begin
      item = plan.pop_front();
      hold_left = item.hold_buffers;
      waited = 0;
      if (item.gap != 0) begin
        bin_valid = 1'b0;
        bin_i = {6{32'($urandom)}};
      end
      for (int n = 0; n < item.gap; n++) begin
        abort_valid = waited == item.abort_delay;
        abort_snap = 1'(item.abort_snapshot);
        waited++;
        @(negedge clk);
      end
      present(item);
      presented_cycle = cycle;
      done_seen = 1'b0;
      do begin
        abort_valid = waited == item.abort_delay;
        abort_snap = 1'(item.abort_snapshot);
        waited++;
        @(negedge clk);
      end while (!done_seen);
      abort_valid = 1'b0;
      if (cycle - presented_cycle < longint'(BIN_CYCLES)) begin
        drops++;
      end
    end
    bin_valid = 1'b0;
    ingest_done = 1'b1;
  end

  // corner-turn side: two buffers, writes go to the oldest one taken
  typedef enum int {FREE, FILLING, FULL} buffer_state_t;

  buffer_state_t buffer_state [2];
  int            buffer_snapshot [2];
  longint        buffer_full_cycle [2];
  int            write_order [$];
  int            releases = 0;
  int            last_writes = 0;

  assign az_free = (buffer_state[0] == FREE || buffer_state[1] == FREE) && hold_left == 0;

  initial begin
    buffer_state[0] = FREE;
    buffer_state[1] = FREE;
    az_cfg = '1;
  end

  always @(negedge clk) begin
    if (hold_left > 0) begin
      hold_left <= hold_left - 1;
    end
  end

  always @(posedge clk) begin
    int     buffer;
    int     snapshot;
    int     row;
    int     beam;
    int     bin;
    logic [31:0] want;

    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] == FULL && cycle - buffer_full_cycle[b] == longint'(DRAIN_CYCLES)) begin
        buffer_state[b] <= FREE;
      end
    end

    if (az_take) begin
      buffer = buffer_state[0] == FREE ? 0 : 1;
      buffer_state[buffer] <= FILLING;
      buffer_snapshot[buffer] <= presented_snapshot;
      write_order.push_back(buffer);
      az_cfg <= snapshot_cfg[presented_snapshot];
    end

    if (wr_valid) begin
      if (write_order.size() == 0) begin
        $display("ERROR cycle %0d: write with no buffer taken", cycle);
        errors++;
      end else begin
        buffer = write_order[0];
        snapshot = buffer_snapshot[buffer];
        row = 2 * int'(wr_bank) + int'(wr_half);
        beam = int'(wr_addr[8:4]);
        bin = int'(wr_addr[3:0]);
        want = partial_beam(snapshot, row, beam, bin);
        if (wr_data !== want) begin
          $display("ERROR cycle %0d: snapshot %0d row %0d beam %0d bin %0d: %h, expected %h", cycle, snapshot, row, beam, bin, wr_data, want);
          errors++;
        end
        if (written[snapshot][row][beam][bin]) begin
          $display("ERROR cycle %0d: snapshot %0d row %0d beam %0d bin %0d written twice", cycle, snapshot, row, beam, bin);
          errors++;
        end
        written[snapshot][row][beam][bin] = 1'b1;
        write_count[snapshot]++;
        if (wr_last != (row == ROWS - 1 && bin == BINS - 1 && beam == AZ_BEAMS - 1)) begin
          $display("ERROR cycle %0d: wr_last %0b on row %0d beam %0d bin %0d", cycle, wr_last, row, beam, bin);
          errors++;
        end
        if (wr_last) begin
          buffer_state[buffer] <= FULL;
          buffer_full_cycle[buffer] <= cycle;
          void'(write_order.pop_front());
          last_writes++;
        end
      end
    end

    if (az_release) begin
      if (write_order.size() == 0 || wr_valid) begin
        $display("ERROR cycle %0d: release with no buffer, or beside a write", cycle);
        errors++;
      end else begin
        buffer_state[write_order[0]] <= FREE;
        void'(write_order.pop_front());
        releases++;
      end
    end
  end

  // writes of every started bin, and of no other
  task automatic check_snapshot(int snapshot);
    int bin_count;
    bin_count = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        int beams;
        beams = 0;
        for (int beam = 0; beam < AZ_BEAMS; beam++) begin
          beams += int'(written[snapshot][row][beam][bin]);
        end
        if (beams == AZ_BEAMS && row * BINS + bin < bins_expected[snapshot]) begin
          bin_count++;
        end else if (beams != 0) begin
          $display("ERROR: snapshot %0d row %0d bin %0d has %0d partial beams", snapshot, row, bin, beams);
          errors++;
        end
      end
    end
    if (bin_count != bins_expected[snapshot]) begin
      $display("ERROR: snapshot %0d has %0d bins written, expected %0d", snapshot, bin_count, bins_expected[snapshot]);
      errors++;
    end
  endtask

  // core resets across the first slots of a snapshot
  localparam int RESET_OFFSETS = 3 * ELEMENTS;
  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 40;

  bit core_reset_run;
  int resets = 0;
  int resets_pending = 0;

  // the corner turn is reset with the pass, so the scoreboard forgets its buffers
  task automatic core_reset(int offset);
    logic pending;
    int busy_cycles;
    int stray_cycles;
    pending = dut.result_pending;
    resets++;
    resets_pending += int'(pending === 1'b1);
    rst_n = 1'b0;
    bin_valid = 1'b0;
    busy_cycles = 0;
    stray_cycles = 0;
    for (int n = 0; n < RESET_CYCLES + IDLE_CYCLES; n++) begin
      if (n == RESET_CYCLES) begin
        buffer_state[0] = FREE;
        buffer_state[1] = FREE;
        write_order.delete();
        written[0] = '{default: 1'b0};
        rst_n = 1'b1;
      end
      @(negedge clk);
      busy_cycles += int'(busy !== 1'b0);
      stray_cycles += int'({wr_valid, az_release, az_take, bin_done} !== '0);
    end
    if (busy_cycles != 0) begin
      $display("ERROR cycle %0d: busy in %0d of %0d cycles from a core reset %0d cycles after a take (slot result pending %0b)",
               cycle, busy_cycles, RESET_CYCLES + IDLE_CYCLES, offset, pending);
      errors++;
    end
    if (stray_cycles != 0) begin
      $display("ERROR cycle %0d: write, release, take or bin done in %0d cycles from a core reset %0d cycles after a take",
               cycle, stray_cycles, offset);
      errors++;
    end
  endtask

  // a reset at every offset from the take, then a whole snapshot
  task automatic run_core_resets();
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      present('{0, 0, 0, 0, -1, 0, 0});
      @(negedge clk);
      if (takes != offset + 1) begin
        $display("ERROR cycle %0d: no take of a snapshot start after core reset %0d", cycle, offset);
        errors++;
      end
      repeat (offset) @(negedge clk);
      core_reset(offset);
    end

    for (int n = 0; n < SNAPSHOT_BINS; n++) begin
      present('{1, n / BINS, n % BINS, 0, -1, 0, 0});
      done_seen = 1'b0;
      do begin
        @(negedge clk);
      end while (!done_seen);
    end
    bin_valid = 1'b0;
    repeat (200) @(negedge clk);

    check_snapshot(1);
    if (resets_pending == 0) begin
      $display("ERROR: no core reset met a pending slot result");
      errors++;
    end
    if (takes != RESET_OFFSETS + 1 || releases != 0 || last_writes != 1) begin
      $display("ERROR: %0d takes, %0d releases, %0d last writes", takes, releases, last_writes);
      errors++;
    end
  endtask

  initial begin
    core_reset_run = $test$plusargs("core_reset");
    if (core_reset_run) begin
      make_snapshot(0, 14, SNAPSHOT_BINS);
      make_snapshot(1, 12, SNAPSHOT_BINS);
    end else begin
      make_snapshot(0, 14, SNAPSHOT_BINS);
      make_snapshot(1, 0, SNAPSHOT_BINS);
      make_snapshot(2, 9, SNAPSHOT_BINS);
      make_snapshot(3, 15, 38);
      make_snapshot(4, 12, SNAPSHOT_BINS);
      make_snapshot(5, 14, 0);
      make_snapshot(6, 3, 4);
      make_snapshot(7, 14, SNAPSHOT_BINS);
      make_snapshot(8, 11, 2);
      make_snapshot(9, 13, 2);

      // back to back
      queue_bins(0, SNAPSHOT_BINS, 0);
      queue_bins(1, SNAPSHOT_BINS, 0);

      // gaps between bins, no buffer free at the start
      queue_bins(2, SNAPSHOT_BINS, 6);
      plan[2 * SNAPSHOT_BINS].hold_buffers = 50;

      // abort during row 2 bin 5, and a later bin of that snapshot to drop
      queue_bins(3, 39, 0);
      plan[3 * SNAPSHOT_BINS + 37].abort_delay = 100;
      plan[3 * SNAPSHOT_BINS + 37].abort_snapshot = 3;
      queue_bins(4, SNAPSHOT_BINS, 0);

      // abort of a snapshot start that waits for a buffer
      queue_bins(5, 1, 0);
      plan[plan.size() - 1].hold_buffers = 100;
      plan[plan.size() - 1].abort_delay = 20;
      plan[plan.size() - 1].abort_snapshot = 5;

      // abort between bins
      queue_bins(6, 4, 0);
      queue_bins(7, SNAPSHOT_BINS, 0);
      plan[plan.size() - SNAPSHOT_BINS].gap = 40;
      plan[plan.size() - SNAPSHOT_BINS].abort_delay = 10;
      plan[plan.size() - SNAPSHOT_BINS].abort_snapshot = 6;

      // abort in the last cycle of a bin, and in the cycle the next bin appears
      queue_bins(8, 3, 0);
      plan[plan.size() - 2].abort_delay = BIN_CYCLES - 1;
      plan[plan.size() - 2].abort_snapshot = 8;
      queue_bins(9, 3, 0);
      plan[plan.size() - 1].abort_delay = 0;
      plan[plan.size() - 1].abort_snapshot = 9;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (ingest_done);

    if (core_reset_run) begin
      run_core_resets();
    end else begin
      repeat (200) @(negedge clk);
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
        check_snapshot(snapshot);
      end
      if (take_cycle[1] - take_cycle[0] != longint'(SNAPSHOT_CYCLES)) begin
        $display("ERROR: back-to-back snapshots start %0d cycles apart", take_cycle[1] - take_cycle[0]);
        errors++;
      end
      if (takes != 9 || releases != 4 || last_writes != 5 || drops != 4) begin
        $display("ERROR: %0d takes, %0d releases, %0d last writes, %0d drops", takes, releases, last_writes, drops);
        errors++;
      end
    end

    if (busy) begin
      $display("ERROR: still busy at the end");
      errors++;
    end
    $display("az_tb: %0d partial beams checked, %0d core resets, %0d of them with a slot result pending",
             write_count.sum(), resets, resets_pending);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20 * SNAPSHOT_CYCLES * 10);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
