// activity of the memory self-test for the power run (make power-test), on the RTL or a netlist
`timescale 1ns/1ps
module memtest_power_tb;

  localparam logic [11:0] MEMTEST = 12'h00c;
  localparam int TEST_CYCLES = 122886;

  int     half_ps = 3704;
  int     window_start = 10000;
  int     window_cycles = 30000;
  string  vcd = "";
  longint cycle = 0;
  longint start_cycle = -1;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic         awvalid = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic [11:0]  araddr = '0;
  logic         rready = 1'b0;

  wire          chan_ready;
  wire          det_valid;
  wire  [8:0]   det_beam;
  wire  [3:0]   det_bin;
  wire  [15:0]  det_i;
  wire  [15:0]  det_q;
  wire          awready;
  wire          wready;
  wire          bvalid;
  wire  [1:0]   bresp;
  wire          arready;
  wire          rvalid;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire  [7:0]   scan_out;

  dorado_bf u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .chan_valid    (1'b0),
    .chan_ready    (chan_ready),
    .chan_row      (3'd0),
    .chan_bin      (4'd0),
    .chan_i        (192'd0),
    .chan_q        (192'd0),
    .det_valid     (det_valid),
    .det_ready     (1'b1),
    .det_beam      (det_beam),
    .det_bin       (det_bin),
    .det_i         (det_i),
    .det_q         (det_q),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks: axi_clk rises on every second rising edge of clk
  initial begin
    void'($value$plusargs("half_ps=%d", half_ps));
    forever begin
      #(half_ps * 1ps);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(half_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // register access, driven on falling edges of clk ahead of an axi_clk edge
  task automatic axi_setup();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    axi_setup();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    while (!(awready === 1'b1 && wready === 1'b1)) axi_setup();
    if (addr == MEMTEST) start_cycle = cycle + 1;
    axi_setup();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (bvalid !== 1'b1) axi_setup();
    if (bresp !== 2'b00) $fatal(1, "MEMTEST POWER FAIL: write of 0x%03h answered %b", addr, bresp);
    axi_setup();
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    axi_setup();
    arvalid = 1'b1;
    araddr = addr;
    while (arready !== 1'b1) axi_setup();
    axi_setup();
    arvalid = 1'b0;
    rready = 1'b1;
    while (rvalid !== 1'b1) axi_setup();
    data = rdata;
    if (rresp !== 2'b00) $fatal(1, "MEMTEST POWER FAIL: read of 0x%03h answered %b", addr, rresp);
    axi_setup();
    rready = 1'b0;
  endtask

  // MEMTEST fields
  function automatic string fields(logic [31:0] value);
    return $sformatf("BUSY %b DONE %b FAIL %b REFUSED %b BANK_FAIL %b", value[2], value[3], value[4], value[5],
                     value[15:8]);
  endfunction

  logic [31:0] status;
  realtime     window_begin_ns;
  realtime     window_end_ns;

  initial begin
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd));
    if (window_start < 16 || window_start + window_cycles > TEST_CYCLES - 16) begin
      $fatal(1, "MEMTEST POWER FAIL: window of %0d cycles from %0d lies outside the test", window_cycles,
             window_start);
    end

    // both resets fall after time 0, so that their edges clear the asynchronous registers
    #1ps;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (32) @(negedge clk);

    axi_write(MEMTEST, 32'h0000_0001, 4'hf);
    axi_read(MEMTEST, status);
    if (status[2] !== 1'b1 || status[5] !== 1'b0) begin
      $fatal(1, "MEMTEST POWER FAIL: START not taken, %s", fields(status));
    end
    $display("memtest power: START taken at cycle %0d", start_cycle);

    // the window starts 1 ps after a falling edge, where no net of a zero-delay run changes
    while (cycle < start_cycle + window_start) @(negedge clk);
    #1ps;
    window_begin_ns = $realtime / 1ns;
    if (vcd != "") begin
      $dumpfile(vcd);
      $dumpvars(1, u_dut);
    end
    repeat (window_cycles) @(negedge clk);
    #1ps;
    window_end_ns = $realtime / 1ns;
    $display("MEMTEST WINDOW begin_ps %0d end_ps %0d cycles %0d from_start %0d half_ps %0d",
             longint'(window_begin_ns * 1000.0), longint'(window_end_ns * 1000.0), window_cycles, window_start,
             half_ps);

    // $dumpoff writes every signal as x, so it comes 1 ns after the window's end
    #1ns;
    if (vcd != "") begin
      $dumpflush;
      $dumpoff;
    end
    axi_read(MEMTEST, status);
    if (status[3:2] !== 2'b01) begin
      $fatal(1, "MEMTEST POWER FAIL: test not running after the window, %s", fields(status));
    end

    // still running shortly before its length, and done just after it
    while (cycle < start_cycle + TEST_CYCLES - 32) @(negedge clk);
    axi_read(MEMTEST, status);
    if (status[3:2] !== 2'b01) begin
      $fatal(1, "MEMTEST POWER FAIL: %s at cycle %0d after START, before the test's end", fields(status),
             cycle - start_cycle);
    end
    while (cycle < start_cycle + TEST_CYCLES + 8) @(negedge clk);
    axi_read(MEMTEST, status);
    if (status[3:2] !== 2'b10 || status[4] !== 1'b0 || status[15:8] !== 8'd0) begin
      $fatal(1, "MEMTEST POWER FAIL: %s at cycle %0d after START", fields(status), cycle - start_cycle);
    end
    $display("MEMTEST POWER PASS: DONE and FAIL 0 read at cycle %0d after START, %0d cycles in all",
             cycle - start_cycle, cycle);
    $finish;
  end

  // watchdog
  always @(negedge clk) begin
    if (cycle > TEST_CYCLES + 2000) $fatal(1, "MEMTEST POWER FAIL: watchdog at cycle %0d", cycle);
  end

endmodule
