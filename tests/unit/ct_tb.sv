module ct_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        az_take = 1'b0;
  logic        az_free;
  logic        az_buf;
  logic        az_release = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_last = 1'b0;
  logic [1:0]  wr_bank = '0;
  logic [8:0]  wr_addr = '0;
  logic        wr_half = 1'b0;
  logic [31:0] wr_data = '0;
  logic        el_full;
  logic        el_buf;
  logic        el_take = 1'b0;
  logic        rd_valid = 1'b0;
  logic        rd_last = 1'b0;
  logic [1:0]  rd_bank = '0;
  logic [8:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        busy;
  logic        test_start = 1'b0;
  logic        test_check = 1'b0;
  logic        test_clear = 1'b1;
  dorado_pkg::memtest_status_t test_status;
  bit          memtest = $test$plusargs("memtest");
  localparam dorado_pkg::memtest_status_t MEMTEST_PASSED = '{busy: 1'b0, done: 1'b1, check: 1'b0, bank_fail: 8'd0};

  always #5 clk = !clk;

  dorado_ct dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .az_take     (az_take),
    .az_free     (az_free),
    .az_buf      (az_buf),
    .az_release  (az_release),
    .wr_valid    (wr_valid),
    .wr_last     (wr_last),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_half     (wr_half),
    .wr_data     (wr_data),
    .el_full     (el_full),
    .el_buf      (el_buf),
    .el_take     (el_take),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .test_start  (test_start),
    .test_check  (test_check),
    .test_clear  (test_clear),
    .test_status (test_status),
    .busy        (busy)
  );

  // expected contents of buffer, bank and address
  logic [63:0] image [2][4][512];
  int          errors = 0;
  int          reads_checked = 0;
  int          writes_done = 0;
  int          reads_done = 0;
  longint      enables_seen = 0;
  int          reading = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // read data, due five edges after the edge that loads the read address
  logic [63:0] due_data [4];
  logic        due_valid [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      due_valid[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (due_valid[3] && rd_data !== due_data[3]) begin
      fail($sformatf("read data %h, expected %h", rd_data, due_data[3]));
    end
    if (due_valid[3]) begin
      reads_checked++;
    end
    for (int k = 3; k > 0; k--) begin
      due_valid[k] <= due_valid[k - 1];
      due_data[k] <= due_data[k - 1];
    end
    due_valid[0] <= rd_valid;
    due_data[0] <= image[reading][rd_bank][rd_addr];
  end

  // no control output is unknown once reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({az_free, az_buf, el_full, el_buf, busy})) begin
      fail("unknown control output");
    end
  end

  // macros are enabled only for an access
  always @(posedge clk) begin
    enables_seen += longint'(dut.g_bank[0].bank_enable) + longint'(dut.g_bank[1].bank_enable)
                  + longint'(dut.g_bank[2].bank_enable) + longint'(dut.g_bank[3].bank_enable)
                  + longint'(dut.g_bank[4].bank_enable) + longint'(dut.g_bank[5].bank_enable)
                  + longint'(dut.g_bank[6].bank_enable) + longint'(dut.g_bank[7].bank_enable);
  end

  // inputs change one time unit after the edge, because a clock behind a gate rises
  // later in the same time step and its registers would take the new value
  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic take(input int expected);
    if (!az_free) begin
      fail("no free buffer to take");
    end
    if (az_buf !== 1'(expected)) begin
      fail($sformatf("take offers buffer %0d, expected %0d", az_buf, expected));
    end
    az_take <= 1'b1;
    step();
    az_take <= 1'b0;
  endtask

  task automatic write_half(input int buffer, input int row, input int addr, input bit last);
    logic [31:0] value;
    value = $urandom;
    wr_valid <= 1'b1;
    wr_last <= last;
    wr_bank <= 2'(row / 2);
    wr_addr <= 9'(addr);
    wr_half <= 1'(row % 2);
    wr_data <= value;
    image[buffer][row / 2][addr][32 * (row % 2) +: 32] = value;
    writes_done++;
    step();
    wr_valid <= 1'b0;
    wr_last <= 1'b0;
  endtask

  // state of a buffer one and two edges after the edge that sampled its ending access
  task automatic expect_end(input int buffer, input logic [1:0] early, input logic [1:0] late);
    if (dut.state[buffer] !== early) begin
      fail($sformatf("buffer %0d left state %0d one edge early", buffer, early));
    end
    step();
    if (dut.state[buffer] !== late) begin
      fail($sformatf("buffer %0d in state %0d, expected %0d", buffer, dut.state[buffer], late));
    end
  endtask

  // a snapshot in shuffled order, with the next buffer taken take_ahead writes
  // before the end or with the last write
  task automatic write_snapshot(input int buffer, input int count, input int take_ahead, input int next_buffer,
                                input bit take_with_last = 1'b0);
    int order [4096];
    for (int n = 0; n < 4096; n++) begin
      order[n] = n;
    end
    order.shuffle();
    for (int n = 0; n < count; n++) begin
      if (take_ahead > 0 && n == count - take_ahead) begin
        take(next_buffer);
      end
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) step();
      end
      if (take_with_last && n == count - 1) begin
        if (!az_free || az_buf !== 1'(next_buffer)) begin
          fail("no free buffer to take with the last write");
        end
        az_take <= 1'b1;
      end
      write_half(buffer, order[n] / 512, order[n] % 512, count == 4096 && n == count - 1);
      az_take <= 1'b0;
    end
    if (count == 4096) begin
      fork
        expect_end(buffer, 2'd1, 2'd2);
      join_none
    end
  endtask

  task automatic read_snapshot(input int buffer);
    if (!el_full || el_buf !== 1'(buffer)) begin
      fail($sformatf("elevation offered buffer %0d (full %0d), expected %0d", el_buf, el_full, buffer));
    end
    el_take <= 1'b1;
    step();
    el_take <= 1'b0;
    reading = buffer;
    for (int addr = 0; addr < 512; addr++) begin
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 6)) step();
      end
      for (int bank = 0; bank < 4; bank++) begin
        rd_valid <= 1'b1;
        rd_bank <= 2'(bank);
        rd_addr <= 9'(addr);
        rd_last <= (addr == 511 && bank == 3);
        reads_done++;
        step();
      end
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end
    fork
      expect_end(buffer, 2'd3, 2'd0);
    join_none
  endtask

  // azimuth side
  // snapshot A goes to buffer 0 and B to buffer 1, taken before A ends, then C is
  // abandoned in buffer 0 and D fills it
  task automatic writer;
    take(0);
    write_snapshot(0, 4096, 40, 1);
    write_snapshot(1, 4096, 0, 0);
    wait (az_free);
    step();
    take(0);
    write_snapshot(0, 300, 0, 0);
    step();
    az_release <= 1'b1;
    step();
    az_release <= 1'b0;
    fork
      expect_end(0, 2'd1, 2'd0);
    join_none
    repeat (4) step();
    if (el_full && el_buf == 1'b0) begin
      fail("abandoned buffer offered to the elevation pass");
    end
    take(0);
    write_snapshot(0, 4096, 0, 0);

    // snapshot E is abandoned in buffer 0 after F has been taken, and G is taken with the
    // last write of F and abandoned before its first write
    wait (dut.state[0] == 2'd0 && dut.state[1] == 2'd0);
    step();
    take(0);
    write_snapshot(0, 50, 10, 1);
    step();
    az_release <= 1'b1;
    step();
    az_release <= 1'b0;
    fork
      expect_end(0, 2'd1, 2'd0);
    join_none
    write_snapshot(1, 4096, 0, 0, 1'b1);
    az_release <= 1'b1;
    step();
    az_release <= 1'b0;
    fork
      expect_end(0, 2'd1, 2'd0);
    join_none
  endtask

  // elevation side, which waits until B and D are both full and expects the older
  // B first, then reads D and F
  task automatic reader;
    wait (el_full);
    step();
    read_snapshot(0);
    wait (dut.state[0] == 2'd2 && dut.state[1] == 2'd2);
    step();
    read_snapshot(1);
    wait (el_full);
    step();
    read_snapshot(0);
    wait (el_full);
    step();
    read_snapshot(1);
  endtask

  // +memtest runs the memory self-test ahead of the snapshots, and their traffic must leave its result
  task automatic run_memtest;
    int edges;
    test_start <= 1'b1;
    step();
    test_start <= 1'b0;
    edges = 0;
    while (test_status.done !== 1'b1 && edges < 130000) begin
      step();
      edges++;
    end
    repeat (2) step();
    if (test_status !== MEMTEST_PASSED) begin
      fail($sformatf("memory self-test: busy %b done %b check %b bank_fail %b after %0d edges", test_status.busy,
                     test_status.done, test_status.check, test_status.bank_fail, edges));
    end
    enables_seen = 0;
    $display("ct_tb: memory self-test done %0d edges after the start, bank_fail %b", edges, test_status.bank_fail);
  endtask

  initial begin
    repeat (3) step();
    rst_n <= 1'b1;
    test_clear <= 1'b0;
    step();
    if (!az_free || az_buf !== 1'b0 || el_full || busy) begin
      fail("state after reset");
    end
    if (memtest) begin
      run_memtest();
    end
    fork
      writer();
      reader();
    join
    repeat (10) step();
    if (busy) begin
      fail("busy after both buffers drained");
    end
    if (memtest && test_status !== MEMTEST_PASSED) begin
      fail($sformatf("memory self-test result changed by the snapshots: done %b bank_fail %b", test_status.done,
                     test_status.bank_fail));
    end
    if (reads_checked != 4 * 2048) begin
      fail($sformatf("%0d reads checked, expected %0d", reads_checked, 4 * 2048));
    end
    if (enables_seen != longint'(writes_done + reads_done)) begin
      fail($sformatf("%0d macro enables for %0d accesses", enables_seen, writes_done + reads_done));
    end
    $display("ct_tb: %0d writes, %0d reads, %0d read words checked", writes_done, reads_done, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat ($test$plusargs("memtest") ? 330000 : 200000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
