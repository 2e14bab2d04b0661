module dorado_memtest
  import dorado_pkg::*;
#(
  parameter int BANKS = 8,
  parameter int WORD_BITS = 9,
  parameter int REST = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // register domain
  input  logic                     start,
  input  logic                     check,
  input  logic                     clear,
  output memtest_status_t          status,

  // requests ahead of the bank registers
  output logic                     active,
  output logic                     req_valid,
  output logic                     req_write,
  output logic [$clog2(BANKS)-1:0] req_bank,
  output logic [WORD_BITS-1:0]     req_addr,
  output logic                     req_half,
  output logic [31:0]              req_data,

  // centre read register
  input  logic [63:0]              rd_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int GROUP_BITS = BANK_BITS - REST;
  localparam int READ_EDGES = 4;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // sequence counters, from the outermost
  logic                  running;
  logic [GROUP_BITS-1:0] group;
  logic                  background;
  logic [2:0]            element;
  logic [WORD_BITS-1:0]  addr;
  logic [1:0]            op;
  logic                  member;

  logic descending;
  logic last_member;
  logic last_op;
  logic last_addr;
  logic last_element;
  logic last_group;
  logic step_op;
  logic step_addr;
  logic step_element;
  logic step_background;
  logic final_step;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_member = (REST == 0) || member;
  assign last_op = (element == 3'd0) ? (op == 2'd1) : (element == LAST_ELEMENT) ? (op == 2'd0) : (op == 2'd2);
  assign last_addr = descending ? (addr == '0) : (addr == '1);
  assign last_element = (element == LAST_ELEMENT);
  assign last_group = (group == '1);

  assign step_op = last_member;
  assign step_addr = step_op && last_op;
  assign step_element = step_addr && last_addr;
  assign step_background = step_element && last_element;
  assign final_step = step_background && background && last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= '0;
      background <= 1'b0;
      element <= 3'd0;
      addr <= '0;
      op <= 2'd0;
      member <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      group <= '0;
      background <= 1'b0;
      element <= 3'd0;
      addr <= '0;
      op <= 2'd0;
      member <= 1'b0;
    end else if (running) begin
      if (final_step) begin
        running <= 1'b0;
      end
      if (REST != 0) begin
        member <= !member;
      end
      if (step_op) begin
        op <= last_op ? 2'd0 : op + 2'd1;
      end
      if (step_addr) begin
        if (!last_addr) begin
          addr <= descending ? addr - 1'b1 : addr + 1'b1;
        end else if (element == 3'd2 || element == 3'd3) begin
          addr <= '1;
        end else begin
          addr <= '0;
        end
      end
      if (step_element) begin
        element <= last_element ? 3'd0 : element + 3'd1;
      end
      if (step_background) begin
        background <= !background;
        if (background) begin
          group <= group + 1'b1;
        end
      end
    end
  end

  // operation of this cycle
  logic        is_read;
  logic        second_write;
  logic        value;
  logic        half;
  logic [31:0] pattern;
  logic [31:0] low;
  logic        first_read;

  // reads expect 0 in elements 1, 3 and 5; writes store 1 in elements 1 and 3
  assign is_read = (element != 3'd0) && (op == 2'd0);
  assign second_write = (element == 3'd0) ? op[0] : (op == 2'd2);
  assign value = is_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign half = !is_read && (second_write ^ descending);
  assign pattern = background ? (32'h5555_5555 ^ {32{addr[0]}}) : 32'h0;
  assign low = pattern ^ {32{value}};
  assign first_read = !background && (element == 3'd1) && (addr == '0);

  // the memory derivative's buffer is a pair of banks, taken in turns
  logic [BANK_BITS-1:0] bank;

  if (REST != 0) begin : g_pair
    assign bank = {group, member};
  end else begin : g_single
    assign bank = group;
  end

  // requests, registered ahead of the selection; the data's even bits are all equal and so are its
  // odd bits, so two flops carry the half-word
  logic taken_check;
  logic flip;
  logic [1:0] data_pair;
  logic [31:0] data_now;

  assign data_now = half ? ~low : low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
      req_half <= 1'b0;
      data_pair <= 2'd0;
      flip <= 1'b0;
    end else begin
      req_valid <= running;
      req_write <= running && !is_read;
      req_bank <= bank;
      req_addr <= addr;
      req_half <= half;
      data_pair <= data_now[1:0];
      flip <= taken_check && first_read;
    end
  end

  assign req_data = {16{data_pair}};
  assign active = status.busy;

  // expected word, carried with each read to the centre read register
  logic [READ_EDGES-1:0]                read_due;
  logic [READ_EDGES-1:0]                last_due;
  logic [READ_EDGES-1:0][BANK_BITS-1:0] read_bank;
  logic [READ_EDGES-1:0][1:0]           read_pair;
  logic [READ_EDGES-1:0]                read_flip;
  logic                                 last_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_request <= 1'b0;
      read_due <= '0;
      last_due <= '0;
    end else begin
      last_request <= running && final_step;
      read_due <= {read_due[READ_EDGES-2:0], req_valid && !req_write};
      last_due <= {last_due[READ_EDGES-2:0], last_request};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[READ_EDGES-2:0], req_bank};
    read_pair <= {read_pair[READ_EDGES-2:0], data_pair};
    read_flip <= {read_flip[READ_EDGES-2:0], flip};
  end

  // compare at the centre read register
  logic [63:0] expected;
  logic        mismatch;

  assign expected = {{16{~read_pair[READ_EDGES-1]}}, {16{read_pair[READ_EDGES-1]}}} ^ {63'd0, read_flip[READ_EDGES-1]};
  assign mismatch = read_due[READ_EDGES-1] && (rd_data != expected);

  // Results are read by the register domain, so they are cleared through the acknowledged core reset
  // hold rather than by rst_n, as the other status registers are.
  logic [BANKS-1:0] bank_fail;

  always_ff @(posedge clk) begin
    if (clear) begin
      status.busy <= 1'b0;
      status.done <= 1'b0;
      status.check <= 1'b0;
      bank_fail <= '0;
    end else if (start) begin
      status.busy <= 1'b1;
      status.done <= 1'b0;
      status.check <= check;
      bank_fail <= '0;
    end else begin
      if (last_due[READ_EDGES-1]) begin
        status.busy <= 1'b0;
        status.done <= 1'b1;
      end
      if (mismatch) begin
        bank_fail[read_bank[READ_EDGES-1]] <= 1'b1;
      end
    end
  end

  assign taken_check = status.check;
  assign status.bank_fail = 8'(bank_fail);

endmodule
