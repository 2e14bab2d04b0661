`timescale 1ns/1ps

// +define+CT_1024X64 for the memory derivative's corner turn. +part=P +parts=N runs every Nth case from
// case P, and +fault=NAME with the model's other plusargs runs that one fault alone.
module ct_memtest_tb;

  import dorado_pkg::*;
  import sram_fault_pkg::*;

`ifdef CT_1024X64
  localparam int    BANKS = 4;
  localparam int    ADDR_BITS = 10;
  localparam string BENCH = "ct_memtest_1024x64";
`else
  localparam int    BANKS = 8;
  localparam int    ADDR_BITS = 9;
  localparam string BENCH = "ct_memtest";
`endif
  // the banks of a buffer are tested in pairs, on alternate edges
  localparam int GROUP = 2;
  localparam int WORDS = 2 ** ADDR_BITS;
  localparam int BANK_ACCESSES = 2 * 15 * WORDS;
  localparam int ACCESSES = BANKS * BANK_ACCESSES;
  // Two edges of request and bank registers come before the first access and three after the last
  // read (macro output, centre read register, compare). The interface's 122,886 cycles count one more
  // edge, from the register that takes START to test_start.
  localparam int TEST_EDGES = 2 + ACCESSES + 3;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            az_free;
  logic            az_buf;
  logic            el_full;
  logic            el_buf;
  logic [63:0]     rd_data;
  logic            busy;
  logic            test_start = 1'b0;
  logic            test_check = 1'b0;
  logic            test_clear = 1'b1;
  memtest_status_t status;

  always #5 clk = !clk;

  dorado_ct dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .az_take     (1'b0),
    .az_free     (az_free),
    .az_buf      (az_buf),
    .az_release  (1'b0),
    .wr_valid    (1'b0),
    .wr_last     (1'b0),
    .wr_bank     (2'd0),
    .wr_addr     (9'd0),
    .wr_half     (1'b0),
    .wr_data     (32'd0),
    .el_full     (el_full),
    .el_buf      (el_buf),
    .el_take     (1'b0),
    .rd_valid    (1'b0),
    .rd_last     (1'b0),
    .rd_bank     (2'd0),
    .rd_addr     (9'd0),
    .rd_data     (rd_data),
    .test_start  (test_start),
    .test_check  (test_check),
    .test_clear  (test_clear),
    .test_status (status),
    .busy        (busy)
  );

  // macro pins
  logic                 men [BANKS];
  logic                 wen [BANKS];
  logic                 ren [BANKS];
  logic [ADDR_BITS-1:0] addr [BANKS];
  logic [63:0]          din [BANKS];
  logic [63:0]          mask [BANKS];
  logic [63:0]          dout [BANKS];

  for (genvar n = 0; n < BANKS; n++) begin : g_probe
    assign men[n] = dut.g_bank[n].u_sram.u_macro.A_MEN;
    assign wen[n] = dut.g_bank[n].u_sram.u_macro.A_WEN;
    assign ren[n] = dut.g_bank[n].u_sram.u_macro.A_REN;
    assign addr[n] = dut.g_bank[n].u_sram.u_macro.A_ADDR;
    assign din[n] = dut.g_bank[n].u_sram.u_macro.A_DIN;
    assign mask[n] = dut.g_bank[n].u_sram.u_macro.A_BM;
    assign dout[n] = dut.g_bank[n].u_sram.u_macro.A_DOUT;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // March C- as seen by one bank: access i of its 2 x 15 x WORDS
  typedef struct packed {
    logic                 write;
    logic [ADDR_BITS-1:0] address;
    logic                 high;
    logic [63:0]          word;
  } access_t;

  function automatic access_t march(input int i);
    access_t     access;
    int          background;
    int          j;
    int          element;
    int          position;
    int          op;
    bit          down;
    bit          value;
    logic [31:0] low;

    background = i / (15 * WORDS);
    j = i % (15 * WORDS);
    if (j < 2 * WORDS) begin
      element = 0;
      position = j / 2;
      op = j % 2;
    end else if (j < 14 * WORDS) begin
      element = 1 + (j - 2 * WORDS) / (3 * WORDS);
      position = ((j - 2 * WORDS) % (3 * WORDS)) / 3;
      op = (j - 2 * WORDS) % 3;
    end else begin
      element = 5;
      position = j - 14 * WORDS;
      op = 0;
    end

    down = (element == 3 || element == 4);
    access.address = ADDR_BITS'(down ? WORDS - 1 - position : position);
    access.write = (element == 0) || (op != 0);
    if (access.write) begin
      value = (element == 1 || element == 3);
      access.high = ((element == 0) ? (op == 1) : (op == 2)) ^ down;
    end else begin
      value = (element == 2 || element == 4);
      access.high = 1'b0;
    end
    low = (background == 0) ? 32'd0 : 32'h5555_5555 ^ {32{access.address[0]}};
    low ^= {32{value}};
    if (access.write && access.high) begin
      access.word = {~low, ~low};
    end else if (access.write) begin
      access.word = {low, low};
    end else begin
      access.word = {~low, low};
    end
    return access;
  endfunction

  // access checks, against the pins as each macro edge samples them
  bit          testing = 1'b0;
  longint      edges = 0;
  int          count [BANKS];
  int          total = 0;
  int          previous_bank = -1;
  longint      first_edge = -1;
  longint      last_edge = -1;
  longint      last_read_edge = -1;
  bit          read_due [BANKS];
  logic [63:0] read_word [BANKS];
  logic [7:0]  read_fail = '0;

  // A bank's bank_fail bit must rise three edges after the macro edge of its first differing read, or
  // of its first read in a CHECK test.
  bit          checking = 1'b0;
  longint      fail_due [BANKS];
  longint      fail_rise [BANKS];
  logic [7:0]  fail_before = '0;

  task automatic clear_counts;
    for (int n = 0; n < BANKS; n++) begin
      count[n] = 0;
      read_due[n] = 1'b0;
      fail_due[n] = -1;
      fail_rise[n] = -1;
    end
    total = 0;
    previous_bank = -1;
    first_edge = -1;
    last_edge = -1;
    last_read_edge = -1;
    read_fail = '0;
  endtask

  initial clear_counts();

  always @(posedge clk) begin
    int      active;
    int      bank;
    access_t expected;

    for (int n = 0; n < BANKS; n++) begin
      if (read_due[n] && dout[n] !== read_word[n]) begin
        read_fail[n] = 1'b1;
        if (fail_due[n] < 0) begin
          fail_due[n] = edges + 2;
        end
      end
      read_due[n] = 1'b0;
      if (testing && status.bank_fail[n] === 1'b1 && fail_before[n] !== 1'b1 && fail_rise[n] < 0) begin
        fail_rise[n] = edges - 1;
      end
    end
    fail_before = status.bank_fail;

    active = 0;
    bank = -1;
    for (int n = 0; n < BANKS; n++) begin
      if (men[n] !== 1'b0 || wen[n] !== 1'b0 || ren[n] !== 1'b0) begin
        active++;
        bank = n;
      end
    end

    if (edges > 2 && active > 1) begin
      fail($sformatf("%0d macros accessed on one edge", active));
    end else if (edges > 2 && active == 1) begin
      if (!testing) begin
        fail($sformatf("bank %0d accessed outside a test", bank));
      end else if (men[bank] !== 1'b1 || (wen[bank] ^ ren[bank]) !== 1'b1) begin
        fail($sformatf("bank %0d pins A_MEN %b A_WEN %b A_REN %b", bank, men[bank], wen[bank], ren[bank]));
      end else if (count[bank] >= BANK_ACCESSES) begin
        fail($sformatf("bank %0d accessed after its %0d accesses", bank, BANK_ACCESSES));
      end else begin
        // pairs in order, each pair's banks in turn
        for (int n = 0; n < BANKS; n++) begin
          if ((n / GROUP < bank / GROUP && count[n] != BANK_ACCESSES) || (n / GROUP > bank / GROUP && count[n] != 0)) begin
            fail($sformatf("bank %0d accessed while bank %0d has %0d of %0d accesses", bank, n, count[n], BANK_ACCESSES));
          end
        end
        if (previous_bank == bank && last_edge == edges - 1) begin
          fail($sformatf("bank %0d accessed on two consecutive edges", bank));
        end
        if (last_edge >= 0 && last_edge != edges - 1) begin
          fail($sformatf("no access on the %0d edges before edge %0d", edges - 1 - last_edge, edges));
        end

        expected = march(count[bank]);
        if (wen[bank] !== expected.write || addr[bank] !== expected.address
            || (expected.write && (din[bank] !== expected.word
                                   || mask[bank] !== (expected.high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})))) begin
          fail($sformatf("bank %0d access %0d: %s address %0d data %h mask %h, expected %s address %0d data %h %s half",
                         bank, count[bank], wen[bank] ? "write" : "read", addr[bank], din[bank], mask[bank],
                         expected.write ? "write" : "read", expected.address, expected.word,
                         expected.high ? "high" : "low"));
        end
        if (!expected.write) begin
          read_due[bank] = 1'b1;
          read_word[bank] = expected.word;
          last_read_edge = edges;
          if (checking && fail_due[bank] < 0) begin
            fail_due[bank] = edges + 3;
          end
        end
        if (first_edge < 0) begin
          first_edge = edges;
        end
        last_edge = edges;
        previous_bank = bank;
        count[bank]++;
        total++;
      end
    end
    edges++;
  end

  // inputs change one time unit after the edge, because a clock behind a gate rises later in the
  // same time step
  task automatic step;
    @(posedge clk);
    #1;
  endtask

  function automatic string bits(input logic [7:0] value);
    return $sformatf("%b", value[BANKS-1:0]);
  endfunction

  task automatic expect_idle(input string when);
    if (status !== '0) begin
      fail($sformatf("%s: status busy %b done %b check %b bank_fail %b, expected all 0", when, status.busy,
                     status.done, status.check, status.bank_fail));
    end
  endtask

  // one whole test, from the start pulse to done
  task automatic run_test(input string label, input bit check, input logic [7:0] expected_fail,
                          input bit need_activation, input bit clear_after = 1'b1);
    longint start_edge;
    longint done_edge;
    longint activated;

    clear_counts();
    activations = 0;
    testing = 1'b1;
    checking = check;
    test_start <= 1'b1;
    test_check <= check;
    step();
    start_edge = edges - 1;
    test_start <= 1'b0;
    // CHECK is taken with the start only, so the opposite level for the rest of the test changes nothing
    test_check <= !check;
    if (status.bank_fail !== 8'd0) begin
      fail($sformatf("%s: bank_fail %b on the edge that takes the start", label, status.bank_fail));
    end

    done_edge = -1;
    for (int k = 0; k < TEST_EDGES + 100; k++) begin
      step();
      if (status.done === 1'b1) begin
        done_edge = edges - 1;
        break;
      end
      if (status.busy !== 1'b1 || status.done !== 1'b0 || status.check !== check) begin
        fail($sformatf("%s: busy %b done %b check %b on edge %0d of the test", label, status.busy, status.done,
                       status.check, edges - 1 - start_edge));
        break;
      end
    end
    testing = 1'b0;
    test_check <= 1'b0;
    activated = activations;

    if (done_edge < 0) begin
      fail($sformatf("%s: no done within %0d edges", label, TEST_EDGES + 100));
    end else begin
      if (done_edge - start_edge != TEST_EDGES) begin
        fail($sformatf("%s: done %0d edges after the start, expected %0d", label, done_edge - start_edge, TEST_EDGES));
      end
      if (done_edge != last_read_edge + 3) begin
        fail($sformatf("%s: done %0d edges after the last read's macro edge, expected 3", label,
                       done_edge - last_read_edge));
      end
    end
    if (total != ACCESSES || last_edge - first_edge + 1 != ACCESSES) begin
      fail($sformatf("%s: %0d accesses over %0d edges, expected %0d on consecutive edges", label, total,
                     last_edge - first_edge + 1, ACCESSES));
    end
    if (status.busy !== 1'b0 || status.check !== check || status.bank_fail !== expected_fail) begin
      fail($sformatf("%s: busy %b check %b bank_fail %b, expected 0 %b %b", label, status.busy, status.check,
                     status.bank_fail, check, expected_fail));
    end
    if (!check && read_fail !== expected_fail) begin
      fail($sformatf("%s: macro reads differed in banks %s, expected %s", label, bits(read_fail), bits(expected_fail)));
    end
    for (int n = 0; n < BANKS; n++) begin
      if (expected_fail[n] && fail_rise[n] != fail_due[n]) begin
        fail($sformatf("%s: bank_fail bit %0d rose on edge %0d, expected %0d", label, n, fail_rise[n], fail_due[n]));
      end
    end
    if (need_activation ? activated == 0 : activated != 0) begin
      fail($sformatf("%s: the fault changed %0d accesses", label, activated));
    end
    if (!az_free || az_buf !== 1'b0 || el_full !== 1'b0 || busy !== 1'b0) begin
      fail($sformatf("%s: buffers not free after the test", label));
    end

    // results stay until the next start, and test_clear takes them away
    repeat (5) step();
    if (status.done !== 1'b1 || status.bank_fail !== expected_fail) begin
      fail($sformatf("%s: results changed after done", label));
    end
    $display("%s: %s, bank_fail %s, %0d accesses, done %0d edges after the start, fault changed %0d accesses",
             BENCH, label, bits(status.bank_fail), total, done_edge - start_edge, activated);
    if (clear_after) begin
      test_clear <= 1'b1;
      step();
      test_clear <= 1'b0;
      step();
      expect_idle({label, ", after test_clear"});
    end
  endtask

  // faults of the matrix and their parameters on the first, a middle and the last bank
  task automatic run_fault(input fault_t which, input int place);
    int         bank;
    int         address;
    int         index;
    bit         value;
    logic [7:0] expected;

    bank = (place == 0) ? 0 : (place == 1) ? BANKS / 2 - 1 + which % 2 : BANKS - 1;
    address = (389 * place + 37 * which + 5) % WORDS;
    value = 1'((which + place) % 2);
    case (which)
      FAULT_ADDRESS_BIT: index = (place == 2) ? ADDR_BITS - 1 : 3 * place + which;
      FAULT_MASK_BIT: index = (place == 1) ? 40 : 13 + 50 * (place / 2);
      default: index = (29 * place + 7 * which) % 64;
    endcase
    arm(which, bank, address, index, value);
    // The data halves are equal on every write of the corner turn, so exchanging them changes nothing.
    // A middle bank's result is left for the next start to clear.
    expected = (which == FAULT_SWAP_DATA) ? 8'd0 : 8'(1) << bank;
    run_test(describe(), 1'b0, expected, which != FAULT_SWAP_DATA, place != 1);
  endtask

  // a core reset in the middle of a test stops it and clears the results
  task automatic run_reset(input int at_edge);
    clear_counts();
    arm(FAULT_NONE, -1);
    testing = 1'b1;
    test_start <= 1'b1;
    step();
    test_start <= 1'b0;
    repeat (at_edge) step();
    testing = 1'b0;
    rst_n <= 1'b0;
    test_clear <= 1'b1;
    repeat (3) step();
    expect_idle("core reset during a test");
    rst_n <= 1'b1;
    step();
    test_clear <= 1'b0;
    repeat (200) step();
    expect_idle("after a core reset during a test");
    $display("%s: core reset %0d edges into a test, %0d accesses before it, none after", BENCH, at_edge, total);
  endtask

  // no fault, check, each fault on three banks, a core reset in a test, and the data halves swapped on one bank
  localparam int FAULTS = FAULT_READ_BIT - FAULT_STUCK_CELL + 1;
  localparam int CASES = 2 + 3 * FAULTS + 2;

  initial begin
    logic [7:0] all_banks;
    int         part;
    int         parts;
    int         done_cases;

    all_banks = 8'((1 << BANKS) - 1);
    done_cases = 0;
    load_plusargs();
    repeat (3) step();
    rst_n <= 1'b1;
    step();
    test_clear <= 1'b0;
    step();
    expect_idle("after reset");

    // a fault given by plusargs is run alone, and the matrix can be split into parts run side by side
    if (kind != FAULT_NONE) begin
      run_test(describe(), 1'b0, (kind == FAULT_SWAP_DATA) ? 8'd0 : 8'(1) << bank, kind != FAULT_SWAP_DATA);
    end else begin
      if (!$value$plusargs("parts=%d", parts) || parts < 1) parts = 1;
      if (!$value$plusargs("part=%d", part)) part = 0;
      for (int item = part; item < CASES; item += parts) begin
        if (item == 0) begin
          run_test("no fault", 1'b0, 8'd0, 1'b0);
        end else if (item == 1) begin
          run_test("check", 1'b1, all_banks, 1'b0);
        end else if (item < 2 + 3 * FAULTS) begin
          run_fault(fault_t'(FAULT_STUCK_CELL + (item - 2) / 3), (item - 2) % 3);
        end else if (item == 2 + 3 * FAULTS) begin
          run_reset(ACCESSES / 2 + 7);
          arm(FAULT_NONE, -1);
          run_test("no fault after a core reset", 1'b0, 8'd0, 1'b0);
        end else begin
          run_fault(FAULT_SWAP_DATA, 1);
        end
        done_cases++;
      end
      $display("%s: part %0d of %0d, %0d of %0d cases", BENCH, part, parts, done_cases, CASES);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
