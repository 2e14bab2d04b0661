// The corner turn of the memory derivative: two banks of one 1024x64 SRAM for each buffer.
module dorado_ct
  import dorado_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // azimuth side
  input  logic        az_take,
  output logic        az_free,
  output logic        az_buf,
  input  logic        az_release,
  input  logic        wr_valid,
  input  logic        wr_last,
  input  logic [1:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic        wr_half,
  input  logic [31:0] wr_data,

  // elevation side
  output logic        el_full,
  output logic        el_buf,
  input  logic        el_take,
  input  logic        rd_valid,
  input  logic        rd_last,
  input  logic [1:0]  rd_bank,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  // memory self-test
  input  logic            test_start,
  input  logic            test_check,
  input  logic            test_clear,
  output memtest_status_t test_status,

  output logic        busy
);

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FILLING,
    BUF_FULL,
    BUF_DRAINING
  } buf_state_t;

  buf_state_t [1:0] state;
  logic             newest_full;
  logic             write_open;
  logic             write_buffer;
  logic             take_waiting;
  logic             read_buffer;
  logic             write_end;

  // buffers offered to the passes
  assign az_free = (state[0] == BUF_FREE) || (state[1] == BUF_FREE);
  assign az_buf = (state[0] != BUF_FREE);
  assign el_full = (state[0] == BUF_FULL) || (state[1] == BUF_FULL);
  assign el_buf = (state[0] == BUF_FULL && state[1] == BUF_FULL) ? !newest_full : (state[1] == BUF_FULL);

  // write routing
  // writes stay with the older buffer until its last write or its release,
  // because the azimuth pass can take its next buffer while its lanes still
  // deliver writes of the previous snapshot
  assign write_end = (wr_valid && wr_last) || az_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      write_buffer <= 1'b0;
      take_waiting <= 1'b0;
    end else if (write_end) begin
      write_open <= az_take || take_waiting;
      take_waiting <= 1'b0;
      if (az_take || take_waiting) begin
        write_buffer <= !write_buffer;
      end
    end else if (az_take) begin
      write_open <= 1'b1;
      take_waiting <= write_open;
      if (!write_open) begin
        write_buffer <= az_buf;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
    end else if (el_take) begin
      read_buffer <= el_buf;
    end
  end

  // bank selects
  // Each buffer is two banks of 1024 words. The passes give row pair p = r/2 as the bank and
  // {a, k} as the address, for row r of azimuth beam a and bin k. Row pair p of a row set goes to
  // bank (a + p) mod 2 of its buffer, at address a*32 + k*2 + p/2, so that the two lane writes of a
  // slot and the four reads of a row set alternate between the buffer's banks.
  logic       write_bank;
  logic [9:0] write_word;
  logic       read_bank;
  logic [9:0] read_word;
  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign write_bank = wr_addr[4] ^ wr_bank[0];
  assign write_word = {wr_addr, wr_bank[1]};
  assign read_bank = rd_addr[4] ^ rd_bank[0];
  assign read_word = {rd_addr, rd_bank[1]};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_hit[n] = wr_valid && ({write_buffer, write_bank} == 2'(n));
      read_hit[n] = rd_valid && ({read_buffer, read_bank} == 2'(n));
    end
  end

  // memory self-test
  logic                 test_active;
  logic                 test_valid;
  logic                 test_write;
  logic [1:0]           test_bank;
  logic [9:0]           test_addr;
  logic                 test_half;
  logic [31:0]          test_data;

  dorado_memtest #(
    .BANKS     (4),
    .WORD_BITS (10),
    .REST      (1)
  ) u_memtest (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (test_start),
    .check     (test_check),
    .clear     (test_clear),
    .status    (test_status),
    .active    (test_active),
    .req_valid (test_valid),
    .req_write (test_write),
    .req_bank  (test_bank),
    .req_addr  (test_addr),
    .req_half  (test_half),
    .req_data  (test_data),
    .rd_data   (rd_data)
  );

  // bank requests, from the test while it runs
  logic [3:0]  write_select;
  logic [3:0]  read_select;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] write_data;
  logic        write_half;

  // The passes make no request while the test runs (a_idle_in_test), so a bank's hits are the
  // functional ones or the test's, and only the shared buses need a select.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_select[n] = write_hit[n] || (test_valid && test_write && (test_bank == 2'(n)));
      read_select[n] = read_hit[n] || (test_valid && !test_write && (test_bank == 2'(n)));
    end
  end

  assign write_address = test_active ? test_addr : write_word;
  assign read_address = test_active ? test_addr : read_word;
  assign write_data = test_active ? test_data : wr_data;
  assign write_half = test_active ? test_half : wr_half;

  // buffer ends, applied when the bank has performed the access
  logic end_full;
  logic end_full_buffer;
  logic end_free;
  logic end_free_buffer;
  logic end_drain;
  logic end_drain_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_full <= 1'b0;
      end_full_buffer <= 1'b0;
      end_free <= 1'b0;
      end_free_buffer <= 1'b0;
      end_drain <= 1'b0;
      end_drain_buffer <= 1'b0;
    end else begin
      end_full <= wr_valid && wr_last;
      end_full_buffer <= write_buffer;
      end_free <= az_release;
      end_free_buffer <= write_buffer;
      end_drain <= rd_valid && rd_last;
      end_drain_buffer <= read_buffer;

      // protocol checks
      a_take_free : assert (!az_take || az_free);
      a_el_take_full : assert (!el_take || el_full);
      a_write_filling : assert (!wr_valid || (write_open && state[write_buffer] == BUF_FILLING));
      a_release_alone : assert (!az_release || (write_open && !wr_valid));
      a_read_draining : assert (!rd_valid || state[read_buffer] == BUF_DRAINING);
      a_idle_in_test : assert (!test_active || !(wr_valid || rd_valid || az_take || el_take));
      a_one_access : assert ((write_hit & read_hit) == 4'h0);
    end
  end

  // buffer state
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= BUF_FREE;
      end else if (az_take && az_buf == b) begin
        state[b] <= BUF_FILLING;
      end else if (end_full && end_full_buffer == b) begin
        state[b] <= BUF_FULL;
      end else if (end_free && end_free_buffer == b) begin
        state[b] <= BUF_FREE;
      end else if (el_take && el_buf == b) begin
        state[b] <= BUF_DRAINING;
      end else if (end_drain && end_drain_buffer == b) begin
        state[b] <= BUF_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_full <= 1'b0;
    end else if (end_full) begin
      newest_full <= end_full_buffer;
    end
  end

  assign busy = (state[0] != BUF_FREE) || (state[1] != BUF_FREE) || end_full || end_free || end_drain;

  // banks
  logic [3:0][63:0] dout;
  logic [3:0]       dout_fresh;

  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic        access;
    logic        bank_enable;
    logic        bank_write;
    logic        bank_read;
    logic        dout_due;
    logic        fresh;
    logic        addr_clk;
    logic        data_clk;
    logic        dout_clk;
    logic [9:0]  bank_addr;
    logic [31:0] bank_data;
    logic        bank_half;
    logic [63:0] sram_dout;
    logic [63:0] dout_reg;

    assign access = write_select[n] || read_select[n];

    // bank registers at the pins, edge 1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
        bank_read <= 1'b0;
        dout_due <= 1'b0;
        fresh <= 1'b0;
      end else begin
        bank_enable <= access;
        bank_write <= write_select[n];
        bank_read <= read_select[n];
        dout_due <= bank_read;
        fresh <= dout_due;

        // The macro's access at the slow corner is longer than the clock period, and its timing
        // view gives no minimum cycle, so a bank rests for a cycle after each access.
        a_bank_rest : assert (!(access && bank_enable));
      end
    end

    dorado_cg u_addr_cg (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_mode),
      .gclk        (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      bank_addr <= write_select[n] ? write_address : read_address;
    end

    dorado_cg u_data_cg (
      .clk         (clk),
      .enable      (write_select[n]),
      .test_enable (scan_mode),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data <= write_data;
      bank_half <= write_half;
    end

    // macro, sampling at edge 2
    dorado_sram u_sram (
      .clk    (clk),
      .enable (bank_enable),
      .write  (bank_write),
      .read   (bank_read),
      .addr   (bank_addr),
      .wdata  ({bank_data, bank_data}),
      .wmask  ({{32{bank_half}}, {32{!bank_half}}}),
      .rdata  (sram_dout)
    );

    // bank output register, edge 3
    dorado_cg u_dout_cg (
      .clk         (clk),
      .enable      (dout_due),
      .test_enable (scan_mode),
      .gclk        (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_reg <= sram_dout;
    end

    assign dout[n] = dout_reg;
    assign dout_fresh[n] = fresh;
  end

  // centre read register, edge 4
  logic [1:0][63:0] column_data;
  logic [63:0]      centre_next;
  logic             centre_clk;

  always_comb begin
    centre_next = '0;
    for (int c = 0; c < 2; c++) begin
      column_data[c] = dout_fresh[c + 2] ? dout[c + 2] : dout[c];
      centre_next = centre_next | ({64{dout_fresh[c] || dout_fresh[c + 2]}} & column_data[c]);
    end
  end

  dorado_cg u_centre_cg (
    .clk         (clk),
    .enable      (|dout_fresh),
    .test_enable (scan_mode),
    .gclk        (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    rd_data <= centre_next;
  end

endmodule
