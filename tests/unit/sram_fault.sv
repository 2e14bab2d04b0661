`timescale 1ns/1ps

// One fault at a time for every macro of the run. The plusargs set it at time 0, and a bench can change
// it between tests.
package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_CELL,
    FAULT_ADDRESS_BIT,
    FAULT_MASK_BIT,
    FAULT_SWAP_MASK,
    FAULT_SWAP_READ,
    FAULT_READ_BIT,
    FAULT_SWAP_DATA
  } fault_t;

  fault_t kind = FAULT_NONE;
  int     bank = -1;
  int     address = 0;
  int     index = 0;
  bit     value = 1'b0;

  // accesses that the fault changed, and a switch that keeps every fault out
  longint activations = 0;
  bit     disabled = 1'b0;
  bit     loaded = 1'b0;

  function automatic string name(input fault_t which);
    case (which)
      FAULT_STUCK_CELL: return "stuck_cell";
      FAULT_ADDRESS_BIT: return "address_bit";
      FAULT_MASK_BIT: return "mask_bit";
      FAULT_SWAP_MASK: return "swap_mask";
      FAULT_SWAP_READ: return "swap_read";
      FAULT_READ_BIT: return "read_bit";
      FAULT_SWAP_DATA: return "swap_data";
      default: return "none";
    endcase
  endfunction

  function automatic string describe();
    case (kind)
      FAULT_STUCK_CELL: return $sformatf("stuck_cell bank %0d address %0d bit %0d at %0d", bank, address, index, value);
      FAULT_ADDRESS_BIT: return $sformatf("address_bit bank %0d bit %0d at %0d", bank, index, value);
      FAULT_MASK_BIT: return $sformatf("mask_bit bank %0d bit %0d at 1", bank, index);
      FAULT_SWAP_MASK, FAULT_SWAP_READ, FAULT_SWAP_DATA: return $sformatf("%s bank %0d", name(kind), bank);
      FAULT_READ_BIT: return $sformatf("read_bit bank %0d bit %0d at %0d", bank, index, value);
      default: return "none";
    endcase
  endfunction

  function automatic void arm(input fault_t which, input int which_bank, input int which_address = 0,
                              input int which_index = 0, input bit which_value = 1'b0);
    kind = which;
    bank = which_bank;
    address = which_address;
    index = which_index;
    value = which_value;
    activations = 0;
  endfunction

  // +fault=NAME +fault_bank=N +fault_addr=N +fault_bit=N +fault_value=0|1, and +fault_off
  function automatic void load_plusargs();
    string text;
    int    number;
    if (loaded) begin
      return;
    end
    loaded = 1'b1;
    disabled = $test$plusargs("fault_off");
    if ($value$plusargs("fault=%s", text)) begin
      kind = FAULT_NONE;
      for (int k = FAULT_STUCK_CELL; k <= FAULT_SWAP_DATA; k++) begin
        if (text == name(fault_t'(k))) begin
          kind = fault_t'(k);
        end
      end
      if (kind == FAULT_NONE && text != "none") begin
        $fatal(1, "sram_fault: no fault named %s", text);
      end
    end
    if ($value$plusargs("fault_bank=%d", number)) bank = number;
    if ($value$plusargs("fault_addr=%d", number)) address = number;
    if ($value$plusargs("fault_bit=%d", number)) index = number;
    if ($value$plusargs("fault_value=%d", number)) value = 1'(number);
  endfunction

endpackage

module sram_fault_core #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic                 read,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [63:0]          din,
  input  logic [63:0]          mask,
  output logic [63:0]          dout
);

  import sram_fault_pkg::*;

  logic [63:0] memory [2**ADDR_BITS];
  int          own_bank = -1;
  logic        good_cell;

  // the bank number follows g_bank[N] in the instance path
  function automatic int bank_of(input string path);
    int number;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[" && $sscanf(path.substr(i + 7, path.len() - 1), "%d", number) == 1) begin
        return number;
      end
    end
    return -1;
  endfunction

  initial begin
    load_plusargs();
    own_bank = bank_of($sformatf("%m"));
  end

  function automatic bit faulty(input fault_t which);
    return !disabled && kind == which && bank == own_bank;
  endfunction

  always @(posedge clk) begin
    logic [ADDR_BITS-1:0] where;
    logic [63:0]          data;
    logic [63:0]          bits;
    logic [63:0]          word;

    if (enable && (write || read)) begin
      where = addr;
      if (faulty(FAULT_ADDRESS_BIT) && where[index] !== value) begin
        where[index] = value;
        activations++;
      end

      if (write) begin
        data = din;
        bits = mask;
        if (faulty(FAULT_MASK_BIT) && bits[index] !== 1'b1) begin
          bits[index] = 1'b1;
          activations++;
        end
        if (faulty(FAULT_SWAP_MASK) && bits[63:32] !== bits[31:0]) begin
          bits = {bits[31:0], bits[63:32]};
          activations++;
        end
        if (faulty(FAULT_SWAP_DATA) && data[63:32] !== data[31:0]) begin
          data = {data[31:0], data[63:32]};
          activations++;
        end
        word = (memory[where] & ~bits) | (data & bits);
        if (faulty(FAULT_STUCK_CELL) && where == ADDR_BITS'(address)) begin
          good_cell = word[index];
          word[index] = value;
        end
        memory[where] = word;
      end else begin
        word = memory[where];
      end

      if (read) begin
        if (faulty(FAULT_STUCK_CELL) && where == ADDR_BITS'(address) && good_cell !== value) begin
          activations++;
        end
        if (faulty(FAULT_READ_BIT) && word[index] !== value) begin
          word[index] = value;
          activations++;
        end
        if (faulty(FAULT_SWAP_READ) && word[63:32] !== word[31:0]) begin
          word = {word[31:0], word[63:32]};
          activations++;
        end
        dout <= word;
      end
    end
  end

endmodule

// the kit's macros, with the BIST port taken in place of the functional one while A_BIST_EN is 1
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_fault_core #(.ADDR_BITS(9)) u_core (
    .clk    (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read   (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din    (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .mask   (A_BIST_EN ? A_BIST_BM : A_BM),
    .dout   (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_fault_core #(.ADDR_BITS(10)) u_core (
    .clk    (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read   (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din    (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .mask   (A_BIST_EN ? A_BIST_BM : A_BM),
    .dout   (A_DOUT)
  );

endmodule
