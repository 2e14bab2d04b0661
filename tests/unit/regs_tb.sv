`timescale 1ns/1ps

module regs_tb;
  import dorado_pkg::*;

  localparam realtime HALF = 4.255ns;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // axi_clk rises with every second clk edge, in the same time step
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   edges = 0;

  initial begin
    forever begin
      #HALF;
      clk = 1'b1;
      axi_clk = (edges % 2) == 0;
      edges++;
      #HALF;
      clk = 1'b0;
    end
  end

  // reset synchronizers as at the top level
  logic core_rst_n;
  logic axi_core_rst_n;

  dorado_rst_sync u_core_rst_sync (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));
  dorado_rst_sync u_axi_rst_sync (.clk(axi_clk), .rst_in_n(axi_rst_n), .scan_mode(1'b0), .rst_out_n(axi_core_rst_n));

  // register access
  logic        awvalid = 0;
  logic        awready;
  logic [11:0] awaddr = 0;
  logic        wvalid = 0;
  logic        wready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        bvalid;
  logic        bready = 0;
  logic [1:0]  bresp;
  logic        arvalid = 0;
  logic        arready;
  logic [11:0] araddr = 0;
  logic        rvalid;
  logic        rready = 0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // core side, driven by the bench
  logic snap_count = 0;
  logic snap_open = 0;
  logic tag_error = 0;
  logic busy = 0;
  logic az_take = 0;
  logic az_buf = 0;

  commit_set_t     committed;
  logic            enable_axi;
  logic            restart_toggle;
  logic            clear_toggle;
  logic            core_block_ack;
  logic            axi_block_ack;
  core_status_t    core_status;
  logic            enable;
  pass_cfg_t       az_cfg;
  pass_cfg_t [1:0] buf_el_cfg;

  dorado_regs u_regs (
    .clk(axi_clk), .rst_n(axi_core_rst_n), .core_rst_req_n(rst_n), .scan_mode(1'b0),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .committed(committed), .enable(enable_axi), .restart_toggle(restart_toggle), .clear_toggle(clear_toggle),
    .core_block_ack(core_block_ack), .axi_block_ack(axi_block_ack), .core_status(core_status)
  );

  dorado_cfg u_cfg (
    .clk(clk), .rst_n(core_rst_n), .axi_rst_req_n(axi_rst_n), .scan_mode(1'b0),
    .committed(committed), .enable_axi(enable_axi), .restart_toggle(restart_toggle), .clear_toggle(clear_toggle),
    .axi_block_ack(axi_block_ack), .core_block_ack(core_block_ack), .core_status(core_status),
    .enable(enable), .snap_count(snap_count), .snap_open(snap_open), .tag_error(tag_error), .busy(busy),
    .az_take(az_take), .az_buf(az_buf), .az_cfg(az_cfg), .buf_el_cfg(buf_el_cfg)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // no channel is active in reset or under the handshake, judged from the second edge on
  always @(posedge axi_clk) begin
    if (edges > 2 && (awready || arready || bvalid || rvalid)) begin
      check(axi_core_rst_n && !u_regs.hold, "AXI channel active in reset or under the handshake");
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge axi_clk);
    #1;
    awvalid = 1;
    wvalid = 1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    do @(posedge axi_clk); while (!(awready && wready));
    #1;
    awvalid = 0;
    wvalid = 0;
    check(bvalid, "write response one cycle after acceptance");
    bready = 1;
    do @(posedge axi_clk); while (!bvalid);
    response = bresp;
    #1;
    bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #1;
    arvalid = 1;
    araddr = address;
    do @(posedge axi_clk); while (!arready);
    #1;
    arvalid = 0;
    check(rvalid, "read response one cycle after acceptance");
    data = rdata;
    response = rresp;
    rready = 1;
    @(posedge axi_clk);
    #1;
    rready = 0;
  endtask

  // raise a write and return in the cycle before the edge that accepts it
  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(posedge axi_clk);
    #1;
    awvalid = 1;
    wvalid = 1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    while (!awready) begin
      @(posedge axi_clk);
      #1;
    end
  endtask

  task automatic finish_write();
    @(posedge axi_clk);
    #1;
    awvalid = 0;
    wvalid = 0;
    check(bvalid, "write accepted");
    bready = 1;
    @(posedge axi_clk);
    #1;
    bready = 0;
  endtask

  // a core pulse in the last clk cycle before the accepting edge
  task automatic pulse_before_accept(input bit count, input bit open);
    @(posedge clk);
    #1;
    snap_count = count;
    snap_open = open;
    @(posedge clk);
    #1;
    snap_count = 0;
    snap_open = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response == OKAY, $sformatf("write 0x%03h OKAY", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data == value && response == expected_response,
          $sformatf("read 0x%03h gave %08h/%0d, expected %08h/%0d", address, data, response, value, expected_response));
  endtask

  // core pulses, one clk cycle each
  task automatic core_pulse(input bit count, input bit open, input bit error);
    @(posedge clk);
    #1;
    snap_count = count;
    snap_open = open;
    tag_error = error;
    @(posedge clk);
    #1;
    snap_count = 0;
    snap_open = 0;
    tag_error = 0;
  endtask

  task automatic take(input bit index);
    @(posedge clk);
    #1;
    az_take = 1;
    az_buf = index;
    @(posedge clk);
    #1;
    az_take = 0;
  endtask

  task automatic read_status(output logic [31:0] word);
    logic [1:0] response;
    axi_read(12'h004, word, response);
  endtask

  task automatic wait_open();
    int cycles = 0;
    while (!(arready === 1'b1) && cycles < 200) begin
      @(posedge axi_clk);
      cycles++;
    end
    check(arready === 1'b1, "AXI slave opens after reset");
  endtask

  // minimum reset lengths: 16 clk cycles, 8 axi_clk cycles
  task automatic pulse_resets(input bit core, input bit axi, input int offset);
    repeat (offset) @(posedge clk);
    #1;
    if (core) rst_n = 0;
    if (axi) axi_rst_n = 0;
    repeat (16) @(posedge clk);
    if (axi) begin
      check(committed.az_steer.base == 0 && committed.az_shift == 14 && enable_axi == 0,
            "AXI handshake and clear complete within the minimum reset");
    end
    if (core) begin
      check(core_status == '0, "core handshake and clear complete within the minimum reset");
    end
    #1;
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  logic [31:0] word;
  logic [1:0]  response;
  int          zones [8];
  int          expected_zones [8] = '{0, 0, 1, 1, 2, 2, 0, 0};
  logic [11:0] unmapped [8] = '{12'h00c, 12'h018, 12'h040, 12'h0fc, 12'h180, 12'hffc, 12'h002, 12'h101};

  initial begin
    // power-up with both resets at minimum length, an access offered from the first cycle
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    axi_read(12'h008, word, response);
    check(word == 32'h0000_0802 && response == OKAY, $sformatf("INFO %08h", word));
    read_status(word);
    check(word == 32'h1, $sformatf("STATUS after power-up %08h, default set pending", word));
    check(enable == 0, "core enable off after reset");

    // reset values
    expect_read(12'h000, 32'h0, OKAY);
    expect_read(12'h010, 32'h0, OKAY);
    expect_read(12'h014, 32'h0000_100e, OKAY);
    check(committed.az_shift == 4'd14 && committed.out_shift == 5'd16 && committed.zone_len_m1 == 0,
          "committed set defaults");

    // strobes
    write_ok(12'h024, 32'h0);
    axi_write(12'h024, 32'hffff_abcd, 4'b0001, response);
    expect_read(12'h024, 32'h0000_00cd, OKAY);
    axi_write(12'h024, 32'hffff_1234, 4'b0010, response);
    expect_read(12'h024, 32'h0000_12cd, OKAY);
    write_ok(12'h010, 32'hffff_ffff);
    expect_read(12'h010, 32'h0007_ffff, OKAY);
    axi_write(12'h010, 32'h0000_0000, 4'b0011, response);
    expect_read(12'h010, 32'h0007_0000, OKAY);
    write_ok(12'h014, 32'hffff_ffff);
    expect_read(12'h014, 32'h0000_1f0f, OKAY);

    // unmapped and unaligned
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
    end
    write_ok(12'h020, 32'h0000_5555);
    axi_write(12'h022, 32'hffff_ffff, 4'hf, response);
    check(response == SLVERR, "unaligned write SLVERR");
    axi_write(12'h180, 32'hffff_ffff, 4'hf, response);
    check(response == SLVERR, "unmapped write SLVERR");
    expect_read(12'h020, 32'h0000_5555, OKAY);
    write_ok(12'h008, 32'hffff_ffff);
    expect_read(12'h008, 32'h0000_0802, OKAY);

    // read and write of one register on one edge return the old value
    start_write(12'h028, 32'h0000_7777, 4'hf);
    arvalid = 1;
    araddr = 12'h028;
    @(posedge axi_clk);
    #1;
    check(bvalid && rvalid, "write and read accepted on one edge");
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    check(rdata == 32'h0, $sformatf("read on the write's edge returns the old value, got %08h", rdata));
    bready = 1;
    rready = 1;
    @(posedge axi_clk);
    #1;
    bready = 0;
    rready = 0;
    expect_read(12'h028, 32'h0000_7777, OKAY);

    // full staging set, then COMMIT
    write_ok(12'h010, 32'h0002_0001);
    write_ok(12'h014, 32'h0000_0b05);
    for (int r = 0; r < 8; r++) write_ok(12'h020 + 12'(4 * r), 32'h1000 + r);
    for (int r = 0; r < 32; r++) write_ok(12'h100 + 12'(4 * r), 32'h2000 + r);
    check(committed.az_steer.base == 0 && committed.zone_last == 0, "committed set waits for COMMIT");
    write_ok(12'h000, 32'h0000_0003);
    check(committed.seq != core_status.seq, "COMMIT differs from the core's sequence");
    check(committed.az_steer.base == 16'h1000 && committed.el_steer == {16'h1004, 16'h1005, 16'h1006, 16'h1007},
          "committed steering");
    check(committed.az_near[3] == {16'h2006, 16'h2007} && committed.el_near[5] == {16'h201a, 16'h201b},
          "committed near-field coefficients");
    check(committed.zone_len_m1 == 1 && committed.zone_last == 2 && committed.az_shift == 5 && committed.out_shift == 11,
          "committed zone and shifts");
    expect_read(12'h000, 32'h1, OKAY);
    repeat (2) @(posedge clk);
    check(enable == 1, "enable seen by the core");
    read_status(word);
    check(word[0] == 1, "COMMIT_PENDING after COMMIT");
    write_ok(12'h000, 32'h0000_0003);
    read_status(word);
    check(word[0] == 1, "COMMIT_PENDING after a second COMMIT");

    // zone sequence with ZONE_LENGTH 1 and ZONE_LAST 2: 0 0 1 1 2 2 0 0
    for (int s = 0; s < 8; s++) begin
      core_pulse(1, 1, 0);
      zones[s] = int'(core_status.zone);
      check(u_cfg.pending_az_near == committed.az_near[core_status.zone]
            && u_cfg.pending_el_near == committed.el_near[core_status.zone], "pending copy takes its zone");
    end
    check(zones == expected_zones, $sformatf("zone sequence %p", zones));
    read_status(word);
    check(word[0] == 0, "COMMIT_PENDING cleared by the capture");

    // buffer copies
    take(1);
    check(az_cfg.steer == committed.az_steer && az_cfg.near == committed.az_near[core_status.zone]
          && az_cfg.shift == 5'd5, "azimuth copy");
    check(buf_el_cfg[1].steer == committed.el_steer && buf_el_cfg[1].shift == 5'd11, "elevation copy of buffer 1");

    // RESTART, then a counted start without an open (abandoned start)
    write_ok(12'h000, 32'h0000_0005);
    core_pulse(1, 0, 0);
    check(core_status.zone == 0, "RESTART takes effect at the next counted start");
    core_pulse(1, 0, 0);
    core_pulse(1, 0, 0);
    check(core_status.zone == 1, "zone advances after the restart");

    // RESTART on the same edge as a counted start waits for the following start
    start_write(12'h000, 32'h5, 4'h1);
    pulse_before_accept(1, 0);
    finish_write();
    check(core_status.zone == 1, "start on the RESTART edge keeps the zone count");
    core_pulse(1, 0, 0);
    check(core_status.zone == 0, "RESTART applies at the following start");

    // COMMIT on the same edge as a snapshot start applies to the next snapshot
    write_ok(12'h020, 32'h0000_4444);
    start_write(12'h000, 32'h3, 4'h1);
    pulse_before_accept(1, 1);
    finish_write();
    check(u_cfg.pending_az_steer.base == 16'h1000, "start on the COMMIT edge takes the previous set");
    read_status(word);
    check(word[0] == 1, "COMMIT_PENDING stays until the next start");
    core_pulse(1, 1, 0);
    check(u_cfg.pending_az_steer.base == 16'h4444, "next start takes the new set");

    // TAG_ERROR set, clear, and a clear on the same edge as an error
    core_pulse(0, 0, 1);
    read_status(word);
    check(word[1] == 1, "TAG_ERROR set");
    write_ok(12'h004, 32'h2);
    read_status(word);
    check(word[1] == 0, "TAG_ERROR cleared");
    // the ingest flags an error on the cycle after the edge that took the beat
    start_write(12'h004, 32'h2, 4'h1);
    @(posedge axi_clk);
    #1;
    awvalid = 0;
    wvalid = 0;
    tag_error = 1;
    bready = 1;
    @(posedge clk);
    #1;
    tag_error = 0;
    @(posedge axi_clk);
    #1;
    bready = 0;
    read_status(word);
    check(word[1] == 1, "clear on the error's edge leaves TAG_ERROR set");
    busy = 1;
    read_status(word);
    check(word[2] == 1, "BUSY follows the core");
    busy = 0;

    // AXI reset alone, at each clk phase: no phantom clear, defaults installed and pending
    for (int offset = 0; offset < 4; offset++) begin
      write_ok(12'h004, 32'h2);
      core_pulse(0, 0, 1);
      write_ok(12'h000, 32'h5);
      core_pulse(1, 0, 0);
      check(clear_toggle == 1 && restart_toggle == 1, "toggles left at 1 before the reset");
      check(u_cfg.restart_armed == 0, "restart consumed before the reset");
      pulse_resets(0, 1, offset);
      repeat (3) @(posedge clk);
      wait_open();
      check(enable == 0 && enable_axi == 0, "ENABLE cleared by the AXI reset");
      check(committed.az_steer.base == 0 && committed.az_shift == 14 && committed.zone_last == 0,
            "committed set back to defaults");
      check(clear_toggle == 0 && restart_toggle == 0, "toggles cleared");
      check(core_status.tag_error == 1, "no phantom clear from the AXI reset");
      check(u_cfg.restart_armed == 0, "no phantom restart from the AXI reset");
      read_status(word);
      check(word[0] == 1 && word[1] == 1, $sformatf("STATUS after AXI reset %08h", word));
      expect_read(12'h014, 32'h0000_100e, OKAY);
    end

    // core reset alone: STATUS at its reset value, registers kept
    write_ok(12'h010, 32'h0001_0003);
    write_ok(12'h000, 32'h3);
    core_pulse(1, 1, 1);
    core_pulse(1, 1, 0);
    fork
      pulse_resets(1, 0, 1);
      begin
        repeat (9) @(posedge clk);
        read_status(word);
        check(word == {25'd0, 3'd0, 1'b1, 2'b00, 1'b1}, $sformatf("STATUS in core reset %08h", word));
      end
    join
    repeat (2) @(posedge clk);
    check(enable == 0, "core enable held until the handshake drops");
    wait (enable == 1);
    check(core_status == '0, "status sources cleared by the core reset");
    check(u_cfg.restart_armed == 1, "restart armed by the core reset");
    expect_read(12'h010, 32'h0001_0003, OKAY);
    read_status(word);
    check(word == 32'd1, $sformatf("STATUS after core reset %08h", word));

    // both resets together
    pulse_resets(1, 1, 3);
    wait_open();
    repeat (4) @(posedge axi_clk);
    read_status(word);
    check(word == 32'h1, $sformatf("STATUS after both resets %08h", word));
    expect_read(12'h010, 32'h0, OKAY);

    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $fatal(1, "regs_tb: %0d failures", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "regs_tb: watchdog");
  end

endmodule
