`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime HALF = 4.255ns;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 64;
  localparam logic [11:0] ZONE_ADDR = 12'h010;
  localparam logic [31:0] ZONE_VALUE = 32'h0003_0009;
  localparam logic [11:0] MEMTEST_ADDR = 12'h00c;
  localparam int CHECKS = 10;

  // inputs are left unassigned, so they start at X
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         chan_valid;
  wire          chan_ready;
  logic [2:0]   chan_row;
  logic [3:0]   chan_bin;
  logic [191:0] chan_i;
  logic [191:0] chan_q;
  wire          det_valid;
  logic         det_ready;
  wire  [8:0]   det_beam;
  wire  [3:0]   det_bin;
  wire  [15:0]  det_i;
  wire  [15:0]  det_q;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  dorado_bf dut (.*);

  // axi_clk changes in the same time step as the clk edge, never a delta later
  initial begin
    forever begin
      #HALF;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF;
      clk = 1'b0;
    end
  end

  // unknown outputs, sampled between clk edges from the first fall in reset
  string names [CHECKS] = '{"chan_ready unknown", "det_valid unknown", "s_axi_awready unknown",
                            "s_axi_wready unknown", "s_axi_bvalid unknown", "s_axi_arready unknown",
                            "s_axi_rvalid unknown", "scan_out unknown", "response or result unknown while valid",
                            "handshake or scan_out not 0 in reset"};
  int    faults [CHECKS];
  bit    checking = 1'b0;
  bit    in_reset = 1'b1;
  int    reset_samples = 0;
  int    samples = 0;

  function automatic void flag(int index, bit bad);
    if (bad) begin
      if (faults[index] < 4) begin
        $display("xcheck: %s at %0t", names[index], $realtime);
      end
      faults[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      flag(0, $isunknown(chan_ready));
      flag(1, $isunknown(det_valid));
      flag(2, $isunknown(s_axi_awready));
      flag(3, $isunknown(s_axi_wready));
      flag(4, $isunknown(s_axi_bvalid));
      flag(5, $isunknown(s_axi_arready));
      flag(6, $isunknown(s_axi_rvalid));
      flag(7, $isunknown(scan_out));
      flag(8, (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
           || (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
           || (det_valid === 1'b1 && $isunknown({det_beam, det_bin, det_i, det_q})));
      if (in_reset) begin
        flag(9, {chan_ready, det_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                 scan_out} !== '0);
        reset_samples++;
      end else begin
        samples++;
      end
    end
  end

  // handshakes on axi_clk, driven after a clk fall
  localparam int AWREADY = 0;
  localparam int BVALID = 1;
  localparam int ARREADY = 2;
  localparam int RVALID = 3;

  task automatic wait_axi(string what, int channel);
    logic [3:0] ready;
    for (int n = 0; n <= WAIT_LIMIT; n++) begin
      @(posedge axi_clk);
      ready = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_awready};
      if (ready[channel] === 1'b1) begin
        return;
      end
    end
    $fatal(1, "xcheck: no %s within %0d axi_clk cycles", what, WAIT_LIMIT);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    wait_axi("read accept", ARREADY);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait_axi("read response", RVALID);
    value = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  logic [31:0] read_value;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] memtest_value;
  logic [1:0]  memtest_response;

  initial begin
    int cycles;
    int failed;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    $timeformat(-9, 3, " ns", 0);

    // idle inputs, both resets asserted
    #1ns;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    chan_valid = 1'b0;
    chan_row = '0;
    chan_bin = '0;
    chan_i = '0;
    chan_q = '0;
    det_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    in_reset = 1'b0;

    // one write
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ZONE_ADDR;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = ZONE_VALUE;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b0;
    wait_axi("write accept", AWREADY);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    wait_axi("write response", BVALID);
    write_response = s_axi_bresp;

    // one read of the same register, then MEMTEST, whose result comes from the corner turns
    read_register(ZONE_ADDR, read_value, read_response);
    read_register(MEMTEST_ADDR, memtest_value, memtest_response);

    while (samples < cycles) begin
      @(posedge clk);
    end
    @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < CHECKS; i++) begin
      if (faults[i] > 0) begin
        $display("xcheck: %s in %0d of %0d samples", names[i], faults[i], reset_samples + samples);
        failed++;
      end
    end
    if (write_response !== 2'b00 || read_response !== 2'b00 || read_value !== ZONE_VALUE) begin
      $display("xcheck: write response %b, read response %b, read %h, expected 00, 00, %h",
               write_response, read_response, read_value, ZONE_VALUE);
      failed++;
    end
    // no test has been started, so every field reads 0
    if ($isunknown({memtest_response, memtest_value})) begin
      $display("xcheck: MEMTEST unknown after reset, read %h, response %b", memtest_value, memtest_response);
      failed++;
    end else if (memtest_response !== 2'b00 || memtest_value !== 32'd0) begin
      $display("xcheck: MEMTEST read %h, response %b, expected 00000000, 00", memtest_value, memtest_response);
      failed++;
    end
    if (failed > 0) begin
      $error("xcheck: FAILED, %0d checks", failed);
    end else begin
      $display("xcheck: passed, %0d samples in reset and %0d after, MEMTEST read %h", reset_samples, samples,
               memtest_value);
    end
    $finish;
  end

endmodule
