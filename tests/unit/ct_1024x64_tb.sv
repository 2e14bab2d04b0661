`timescale 1ns/1ps

// +same_bank writes rows 0 and 1 of beam 0, bin 0 on consecutive cycles, which puts both in one bank
module ct_1024x64_tb;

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
  bit          testing = 1'b0;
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

  // the specification's map, from beam a, bin k and row pair p = r/2
  function automatic int map_bank(input int a, input int p);
    return (a + p) % 2;
  endfunction

  function automatic int map_word(input int a, input int k, input int p);
    // r/4 of rows 2p and 2p+1 is p/2
    return a * 32 + k * 2 + p / 2;
  endfunction

  // expected contents of buffer, bank of the buffer and word
  logic [63:0] image [2][2][1024];
  int          errors = 0;
  int          reads_checked = 0;
  int          writes_done = 0;
  int          reads_done = 0;
  int          reading = 0;
  int          writing = 0;
  bit          same_bank = 1'b0;

  // accesses presented to each buffer, and enables seen at each macro
  longint      buffer_accesses [2] = '{0, 0};
  longint      enables [4] = '{0, 0, 0, 0};
  longint      enables_seen = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // read data, due at rd_data four edges after the edge that samples the read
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
    due_data[0] <= image[reading][map_bank(int'(rd_addr[8:4]), int'(rd_bank))]
                         [map_word(int'(rd_addr[8:4]), int'(rd_addr[3:0]), int'(rd_bank))];
  end

  // no control output is unknown once reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({az_free, az_buf, el_full, el_buf, busy})) begin
      fail("unknown control output");
    end
  end

  // Each access enables exactly the macro of the map on the next edge, and no other; no macro
  // is enabled on two consecutive cycles. Both checks rest while the memory self-test runs.
  logic [3:0] enable_due = '0;
  logic [3:0] enable_last = '0;

  always @(posedge clk) begin
    logic [3:0] seen;
    logic [3:0] next;
    int         n;
    seen = {dut.g_bank[3].bank_enable, dut.g_bank[2].bank_enable,
            dut.g_bank[1].bank_enable, dut.g_bank[0].bank_enable};
    if (rst_n && !testing) begin
      if (seen !== enable_due) begin
        fail($sformatf("macro enables %b, expected %b", seen, enable_due));
      end
      if ((seen & enable_last) != 4'h0) begin
        fail($sformatf("macro enables %b on the cycle after %b", seen, enable_last));
      end
      for (int b = 0; b < 4; b++) begin
        enables[b] += longint'(seen[b] === 1'b1);
        enables_seen += longint'(seen[b] === 1'b1);
      end
    end
    enable_last <= seen;
    next = '0;
    if (wr_valid) begin
      n = 2 * writing + map_bank(int'(wr_addr[8:4]), int'(wr_bank));
      next[n] = 1'b1;
      buffer_accesses[writing]++;
    end
    if (rd_valid) begin
      n = 2 * reading + map_bank(int'(rd_addr[8:4]), int'(rd_bank));
      if (next[n]) begin
        fail("write and read of one macro in one cycle");
      end
      next[n] = 1'b1;
      buffer_accesses[reading]++;
    end
    enable_due <= next;
  end

  // The macros' own pins carry the same: A_MEN as bank_enable, and A_WEN and A_REN for a
  // write or a read of the map's macro only.
  logic [3:0] write_due = '0;
  logic [3:0] read_due = '0;

  always @(posedge clk) begin
    logic [3:0] men;
    logic [3:0] wen;
    logic [3:0] ren;
    logic [3:0] next_write;
    logic [3:0] next_read;
    men = {dut.g_bank[3].u_sram.u_macro.A_MEN, dut.g_bank[2].u_sram.u_macro.A_MEN,
           dut.g_bank[1].u_sram.u_macro.A_MEN, dut.g_bank[0].u_sram.u_macro.A_MEN};
    wen = {dut.g_bank[3].u_sram.u_macro.A_WEN, dut.g_bank[2].u_sram.u_macro.A_WEN,
           dut.g_bank[1].u_sram.u_macro.A_WEN, dut.g_bank[0].u_sram.u_macro.A_WEN};
    ren = {dut.g_bank[3].u_sram.u_macro.A_REN, dut.g_bank[2].u_sram.u_macro.A_REN,
           dut.g_bank[1].u_sram.u_macro.A_REN, dut.g_bank[0].u_sram.u_macro.A_REN};
    if (rst_n && !testing && (men !== (write_due | read_due) || wen !== write_due || ren !== read_due)) begin
      fail($sformatf("macro pins A_MEN %b A_WEN %b A_REN %b, expected %b %b %b", men, wen, ren,
                     write_due | read_due, write_due, read_due));
    end
    next_write = '0;
    next_read = '0;
    if (wr_valid) begin
      next_write[2 * writing + map_bank(int'(wr_addr[8:4]), int'(wr_bank))] = 1'b1;
    end
    if (rd_valid) begin
      next_read[2 * reading + map_bank(int'(rd_addr[8:4]), int'(rd_bank))] = 1'b1;
    end
    write_due <= next_write;
    read_due <= next_read;
  end

  // a macro's stored word, from the kit's behavioural model
  function automatic logic [63:0] macro_word(input int n, input int w);
    case (n)
      0: return dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      1: return dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      2: return dut.g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
      default: return dut.g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
    endcase
  endfunction

  // every word of both macros of a buffer against the image
  task automatic check_macros(input int buffer);
    int bad = 0;
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 1024; w++) begin
        if (macro_word(2 * buffer + h, w) !== image[buffer][h][w]) begin
          bad++;
          if (bad <= 4) begin
            fail($sformatf("macro %0d word %0d holds %h, expected %h", 2 * buffer + h, w,
                           macro_word(2 * buffer + h, w), image[buffer][h][w]));
          end
        end
      end
    end
    if (bad > 4) begin
      fail($sformatf("buffer %0d: %0d macro words differ from the map", buffer, bad));
    end
  endtask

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

  // one lane write: row r of beam a, bin k
  task automatic write_half(input int buffer, input int a, input int r, input int k, input bit last);
    logic [31:0] value;
    value = $urandom;
    writing = buffer;
    wr_valid <= 1'b1;
    wr_last <= last;
    wr_bank <= 2'(r / 2);
    wr_addr <= 9'(a * 16 + k);
    wr_half <= 1'(r % 2);
    wr_data <= value;
    image[buffer][map_bank(a, r / 2)][map_word(a, k, r / 2)][32 * (r % 2) +: 32] = value;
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

  // idle write cycles between pairs: one at least, as the passes leave
  task automatic pair_gap;
    if ($urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(2, 16)) step();
    end else begin
      step();
    end
  endtask

  // A snapshot in the azimuth pass's order (row, bin, slot), as pairs of lane writes for
  // beams 2s and 2s+1 on consecutive cycles; count pairs are written (2048 for a whole
  // snapshot), and the next buffer is taken take_ahead pairs before the end or with the last
  // write.
  task automatic write_snapshot(input int buffer, input int count, input int take_ahead, input int next_buffer,
                                input bit take_with_last = 1'b0);
    for (int n = 0; n < count; n++) begin
      int r;
      int k;
      int a;
      r = n / 256;
      k = (n / 16) % 16;
      a = 2 * (n % 16);
      pair_gap();
      if (take_ahead > 0 && n == count - take_ahead) begin
        take(next_buffer);
      end
      write_half(buffer, a, r, k, 1'b0);
      if (take_with_last && n == count - 1) begin
        if (!az_free || az_buf !== 1'(next_buffer)) begin
          fail("no free buffer to take with the last write");
        end
        az_take <= 1'b1;
      end
      write_half(buffer, a + 1, r, k, count == 2048 && n == count - 1);
      az_take <= 1'b0;
    end
    if (count == 2048) begin
      fork
        begin
          expect_end(buffer, 2'd1, 2'd2);
          step();
          check_macros(buffer);
        end
      join_none
    end
  endtask

  // row sets in address order, each as four reads of row pairs 0 to 3 on consecutive
  // cycles, with one or more idle cycles between row sets
  task automatic read_snapshot(input int buffer);
    if (!el_full || el_buf !== 1'(buffer)) begin
      fail($sformatf("elevation offered buffer %0d (full %0d), expected %0d", el_buf, el_full, buffer));
    end
    el_take <= 1'b1;
    step();
    el_take <= 1'b0;
    reading = buffer;
    for (int addr = 0; addr < 512; addr++) begin
      if (addr > 0) begin
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(2, 6)) step();
        end else begin
          step();
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        rd_valid <= 1'b1;
        rd_bank <= 2'(pair);
        rd_addr <= 9'(addr);
        rd_last <= (addr == 511 && pair == 3);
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
    if (same_bank) begin
      // two rows of one beam, one after the other: a legal order in the released design,
      // but both land in bank (0 + 0) mod 2 of the buffer
      write_half(0, 0, 0, 0, 1'b0);
      write_half(0, 0, 1, 0, 1'b0);
    end
    write_snapshot(0, 2048, 20, 1);
    write_snapshot(1, 2048, 0, 0);
    wait (az_free);
    step();
    take(0);
    write_snapshot(0, 150, 0, 0);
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
    write_snapshot(0, 2048, 0, 0);

    // snapshot E is abandoned in buffer 0 after F has been taken, and G is taken with the
    // last write of F and abandoned before its first write
    wait (dut.state[0] == 2'd0 && dut.state[1] == 2'd0);
    step();
    take(0);
    write_snapshot(0, 25, 5, 1);
    step();
    az_release <= 1'b1;
    step();
    az_release <= 1'b0;
    fork
      expect_end(0, 2'd1, 2'd0);
    join_none
    write_snapshot(1, 2048, 0, 0, 1'b1);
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
    testing = 1'b1;
    test_start <= 1'b1;
    step();
    test_start <= 1'b0;
    edges = 0;
    while (test_status.done !== 1'b1 && edges < 130000) begin
      step();
      edges++;
    end
    repeat (2) step();
    testing = 1'b0;
    if (test_status !== MEMTEST_PASSED) begin
      fail($sformatf("memory self-test: busy %b done %b check %b bank_fail %b after %0d edges", test_status.busy,
                     test_status.done, test_status.check, test_status.bank_fail, edges));
    end
    $display("ct_1024x64_tb: memory self-test done %0d edges after the start, bank_fail %b", edges, test_status.bank_fail);
  endtask

  initial begin
    same_bank = $test$plusargs("same_bank");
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
    check_macros(0);
    check_macros(1);
    if (reads_checked != 4 * 2048) begin
      fail($sformatf("%0d reads checked, expected %0d", reads_checked, 4 * 2048));
    end
    if (enables_seen != longint'(writes_done + reads_done)) begin
      fail($sformatf("%0d macro enables for %0d accesses", enables_seen, writes_done + reads_done));
    end
    for (int b = 0; b < 2; b++) begin
      if (enables[2 * b] != enables[2 * b + 1] || enables[2 * b] + enables[2 * b + 1] != buffer_accesses[b]) begin
        fail($sformatf("buffer %0d: %0d accesses, %0d and %0d at its macros", b, buffer_accesses[b],
                       enables[2 * b], enables[2 * b + 1]));
      end
    end
    $display("ct_1024x64_tb: %0d writes, %0d reads, %0d read words checked, macro enables %0d %0d %0d %0d",
             writes_done, reads_done, reads_checked, enables[0], enables[1], enables[2], enables[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat ($test$plusargs("memtest") ? 530000 : 400000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
