// the RTL against release 2.0's (make lockstep), on the same random stimulus, every output on every cycle
`timescale 1ns/1ps
module lockstep_tb;

  localparam int BEATS = 128;
  localparam int RESULTS = 8192;

  int     seed = 1;
  int     snapshots = 4;
  longint cycle = 0;
  longint results = 0;
  longint beats = 0;
  longint writes = 0;
  longint reads = 0;
  bit     configured = 1'b0;
  bit     stimulus_done = 1'b0;

  // clocks: axi_clk rises on every second rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #5;
    clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // inputs, driven on falling edges of clk
  logic         chan_valid = 1'b0;
  logic [2:0]   chan_row = '0;
  logic [3:0]   chan_bin = '0;
  logic [191:0] chan_i = '0;
  logic [191:0] chan_q = '0;
  logic         det_ready = 1'b0;
  logic         awvalid = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic [11:0]  araddr = '0;
  logic         rready = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs of the new RTL and of the release copy
  typedef struct packed {
    logic        chan_ready;
    logic        det_valid;
    logic [8:0]  det_beam;
    logic [3:0]  det_bin;
    logic [15:0] det_i;
    logic [15:0] det_q;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t now;
  outputs_t old;

  dorado_bf u_new (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .chan_valid    (chan_valid),
    .chan_ready    (now.chan_ready),
    .chan_row      (chan_row),
    .chan_bin      (chan_bin),
    .chan_i        (chan_i),
    .chan_q        (chan_q),
    .det_valid     (now.det_valid),
    .det_ready     (det_ready),
    .det_beam      (now.det_beam),
    .det_bin       (now.det_bin),
    .det_i         (now.det_i),
    .det_q         (now.det_q),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (now.awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (now.wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (now.bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (now.bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (now.arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (now.rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (now.rdata),
    .s_axi_rresp   (now.rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (now.scan_out)
  );

  dorado_bf_old u_old (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .chan_valid    (chan_valid),
    .chan_ready    (old.chan_ready),
    .chan_row      (chan_row),
    .chan_bin      (chan_bin),
    .chan_i        (chan_i),
    .chan_q        (chan_q),
    .det_valid     (old.det_valid),
    .det_ready     (det_ready),
    .det_beam      (old.det_beam),
    .det_bin       (old.det_bin),
    .det_i         (old.det_i),
    .det_q         (old.det_q),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (old.awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (old.wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (old.bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (old.bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (old.arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (old.rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (old.rdata),
    .s_axi_rresp   (old.rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (old.scan_out)
  );

  // A read of INFO differs in REVISION (bits 23:16) only, 2 against release 2.0's 1. s_axi_rdata holds a
  // read's value from the edge that accepts it until the next read is accepted, so the mask follows that edge.
  logic   info_read = 1'b0;
  longint info_reads = 0;

  always @(posedge axi_clk) begin
    if (arvalid && now.arready) begin
      info_read <= (araddr[11:2] == 10'h002);
      info_reads += longint'(araddr[11:2] == 10'h002);
    end
  end

  // every output on every cycle, between the edges, where all of them have settled
  task automatic compare(string where);
    outputs_t masked_now;
    outputs_t masked_old;
    masked_now = now;
    masked_old = old;
    if (info_read) begin
      if (now.rdata[23:16] !== 8'd2 || old.rdata[23:16] !== 8'd1) begin
        $error("LOCKSTEP FAIL cycle %0d (%s): INFO read REVISION %0d, release %0d, expected 2 and 1", cycle, where,
               now.rdata[23:16], old.rdata[23:16]);
        $fatal(1, "LOCKSTEP FAIL");
      end
      masked_now.rdata[23:16] = 8'd0;
      masked_old.rdata[23:16] = 8'd0;
    end
    if (masked_now !== masked_old) begin
      $error("LOCKSTEP FAIL cycle %0d (%s): new %h, release %h; chan_ready %b/%b det_valid %b/%b det_beam %0d/%0d det_bin %0d/%0d det_i %h/%h det_q %h/%h awready %b/%b wready %b/%b bvalid %b/%b bresp %b/%b arready %b/%b rvalid %b/%b rdata %h/%h rresp %b/%b scan_out %h/%h",
             cycle, where, now, old, now.chan_ready, old.chan_ready, now.det_valid, old.det_valid,
             now.det_beam, old.det_beam, now.det_bin, old.det_bin, now.det_i, old.det_i, now.det_q, old.det_q,
             now.awready, old.awready, now.wready, old.wready, now.bvalid, old.bvalid, now.bresp, old.bresp,
             now.arready, old.arready, now.rvalid, old.rvalid, now.rdata, old.rdata, now.rresp, old.rresp,
             now.scan_out, old.scan_out);
      $fatal(1, "LOCKSTEP FAIL");
    end
  endtask

  always @(negedge clk) compare("falling edge");

  // the stimulus never starts the memory self-test
  always @(negedge clk) begin
    if (u_new.u_ct.test_status.busy === 1'b1) begin
      $fatal(1, "LOCKSTEP FAIL cycle %0d: the memory self-test started", cycle);
    end
  end

  // random numbers of the stimulus, from one seed
  longint unsigned state;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'(state >> 16);
  endfunction

  function automatic int below(int n);
    return int'(next() % n);
  endfunction

  // drive before an axi_clk edge
  task automatic axi_setup();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int lead;
    lead = below(3);
    axi_setup();
    awvalid = 1'b1;
    awaddr = addr;
    repeat (lead) axi_setup();
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    while (!(now.awready && now.wready)) axi_setup();
    axi_setup();
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 12'(next());
    wdata = next();
    bready = below(2);
    while (!(now.bvalid && bready)) begin
      axi_setup();
      bready = below(3) != 0;
    end
    axi_setup();
    bready = 1'b0;
    writes++;
  endtask

  task automatic axi_read(logic [11:0] addr);
    axi_setup();
    arvalid = 1'b1;
    araddr = addr;
    while (!now.arready) axi_setup();
    axi_setup();
    arvalid = 1'b0;
    araddr = 12'(next());
    rready = below(2);
    while (!(now.rvalid && rready)) begin
      axi_setup();
      rready = below(3) != 0;
    end
    axi_setup();
    rready = 1'b0;
    reads++;
  endtask

  // Any address but MEMTEST (0x00C), which release 2.0 answers with SLVERR and where START would begin the
  // memory self-test.
  function automatic logic [11:0] any_addr();
    logic [11:0] addr;
    do begin
      addr = 12'(next());
    end while (addr[11:2] == 10'h003);
    return addr;
  endfunction

  // staged registers
  function automatic logic [11:0] staged_addr();
    case (below(4))
      0: return 12'h010 + 12'(4 * below(2));
      1: return 12'h020 + 12'(4 * below(8));
      default: return 12'h100 + 12'(4 * below(32));
    endcase
  endfunction

  function automatic logic [31:0] staged_data(logic [11:0] addr);
    if (addr == 12'h010) return {13'd0, 3'(next()), 16'(below(4) == 0 ? below(3) : next())};
    if (addr == 12'h014) return {19'd0, 5'(next()), 4'd0, 4'(next())};
    return next();
  endfunction

  task automatic configure();
    for (int a = 12'h020; a <= 12'h03c; a += 4) axi_write(12'(a), next(), 4'hf);
    for (int a = 12'h100; a <= 12'h17c; a += 4) axi_write(12'(a), next(), 4'hf);
    axi_write(12'h014, staged_data(12'h014), 4'hf);
    axi_write(12'h010, {13'd0, 3'(next()), 16'(below(3))}, 4'hf);
  endtask

  // register traffic while the snapshots run; no CTRL write of 0 closes intake
  task automatic axi_traffic();
    logic [11:0] addr;
    logic [31:0] data;
    while (!stimulus_done) begin
      repeat (below(2000)) axi_setup();
      case (below(8))
        0, 1, 2: begin
          addr = staged_addr();
          axi_write(addr, staged_data(addr), below(4) == 0 ? 4'(next()) : 4'hf);
        end
        3: axi_write(12'h000, 32'(2 + below(6)), 4'hf);
        4: axi_write(12'h004, 32'd2, 4'hf);
        5: begin
          addr = any_addr();
          data = next();
          data[0] = data[0] || addr[11:2] == '0;
          axi_write(addr, data, 4'(next()));
        end
        default: begin
          axi_write(12'h014, staged_data(12'h014), 4'hf);
          axi_write(12'h000, 32'd2, 4'hf);
        end
      endcase
    end
  endtask

  task automatic axi_reads();
    logic [11:0] addr;
    while (!stimulus_done) begin
      repeat (below(300)) axi_setup();
      case (below(4))
        0: addr = 12'h004;
        1: addr = 12'(4 * below(3));
        2: addr = staged_addr();
        default: addr = any_addr();
      endcase
      axi_read(addr);
    end
  endtask

  // channelizer: samples with full-scale values now and then, and one beat with
  // random gaps, a long pause now and then that starves the azimuth pass between
  // bins, and valid withdrawn now and then before the beat is taken
  function automatic logic [191:0] samples();
    logic [191:0] value;
    for (int e = 0; e < 16; e++) begin
      case (below(10))
        0: value[12 * e +: 12] = 12'h800;
        1: value[12 * e +: 12] = 12'h7ff;
        default: value[12 * e +: 12] = 12'(next());
      endcase
    end
    return value;
  endfunction

  int valid_percent = 100;

  task automatic beat(logic [2:0] row, logic [3:0] bin);
    logic [191:0] beat_i;
    logic [191:0] beat_q;
    beat_i = samples();
    beat_q = samples();
    if (below(40) == 0) begin
      chan_valid = 1'b0;
      repeat (below(800)) @(negedge clk);
    end
    forever begin
      while (below(100) >= valid_percent) begin
        chan_valid = 1'b0;
        chan_row = 3'(next());
        chan_bin = 4'(next());
        chan_i = {6{next()}};
        chan_q = {6{next()}};
        @(negedge clk);
      end
      chan_valid = 1'b1;
      chan_row = row;
      chan_bin = bin;
      chan_i = beat_i;
      chan_q = beat_q;
      if (now.chan_ready) begin
        @(negedge clk);
        chan_valid = 1'b0;
        beats++;
        return;
      end
      @(negedge clk);
      if (below(20) == 0) begin
        chan_valid = 1'b0;
        @(negedge clk);
      end
    end
  endtask

  task automatic snapshot(int abandon_at);
    for (int b = 0; b < BEATS; b++) begin
      if (b % 16 == 0) valid_percent = 40 + below(61);
      if (b == abandon_at) begin
        beat(3'(b / 16), 4'(b % 16 + 1));
        return;
      end
      beat(3'(b / 16), 4'(b % 16));
    end
  endtask

  task automatic channelizer();
    for (int s = 0; s < snapshots; s++) begin
      snapshot(BEATS);
      if (s == 1) snapshot(1 + below(BEATS - 2));
    end
  endtask

  // detector: ready in random bursts, with a long stall now and then
  initial begin
    int left;
    forever begin
      @(negedge clk);
      if (left == 0) begin
        case (below(20))
          0: begin det_ready = 1'b0; left = 200 + below(3000); end
          1, 2, 3, 4, 5: begin det_ready = 1'b0; left = 1 + below(20); end
          default: begin det_ready = 1'b1; left = 1 + below(200); end
        endcase
      end
      left--;
      if (det_ready && now.det_valid) results++;
      scan_in = 8'(next());
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("snapshots=%d", snapshots));
    if (snapshots < 2) snapshots = 2;
    state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    configure();
    axi_write(12'h000, 32'd2, 4'hf);
    axi_write(12'h000, 32'd1, 4'hf);
    configured = 1'b1;
    wait (results == longint'(snapshots) * RESULTS);
    stimulus_done = 1'b1;
    repeat (5000) @(negedge clk);
    if (results != longint'(snapshots) * RESULTS) begin
      $fatal(1, "LOCKSTEP FAIL: %0d results, expected %0d", results, snapshots * RESULTS);
    end
    $display("LOCKSTEP PASS seed %0d: %0d whole snapshots and one abandoned, %0d results, %0d cycles compared, %0d INFO reads masked",
             seed, snapshots, results, cycle, info_reads);
    $finish;
  end

  initial begin
    wait (configured);
    channelizer();
  end

  initial begin
    wait (configured);
    axi_traffic();
  end

  initial begin
    wait (configured);
    axi_reads();
  end

  // progress, and a watchdog of 250,000 cycles a snapshot
  always @(negedge clk) begin
    if (cycle % 100000 == 0) begin
      $display("lockstep: cycle %0d, %0d beats, %0d results, %0d writes, %0d reads", cycle, beats, results, writes, reads);
    end
    if (cycle > longint'(snapshots + 1) * 250000) begin
      $fatal(1, "LOCKSTEP FAIL: watchdog at cycle %0d, %0d results", cycle, results);
    end
  end

endmodule
