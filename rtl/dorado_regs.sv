module dorado_regs
  import dorado_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_req_n,
  input  logic         scan_mode,

  // register access
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // core domain
  output commit_set_t  committed,
  output logic         enable,
  output logic         restart_toggle,
  output logic         clear_toggle,
  input  logic         core_block_ack,
  output logic         axi_block_ack,
  input  core_status_t core_status,

  // memory self-test
  output logic         memtest_toggle,
  output logic         memtest_check,
  input  logic         memtest_seen,
  input  memtest_status_t memtest_status
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [3:0] AZ_SHIFT_RESET = 4'd14;
  localparam logic [4:0] OUT_SHIFT_RESET = 5'd16;
  // INFO.REVISION: 0 for release 1.0, 1 from release 1.1, 2 from release 6.0
  localparam logic [7:0] REVISION = 8'd2;

  typedef enum logic [3:0] {
    REG_NONE,
    REG_CTRL,
    REG_STATUS,
    REG_INFO,
    REG_MEMTEST,
    REG_ZONE,
    REG_SHIFT,
    REG_STEER,
    REG_NEAR
  } region_t;

  function automatic region_t decode(input logic [11:0] address);
    region_t region;
    region = REG_NONE;
    if (address[1:0] == 2'b00) begin
      if (address[11:5] == 7'h01) begin
        region = REG_STEER;
      end else if (address[11:7] == 5'h02) begin
        region = REG_NEAR;
      end else begin
        case (address[11:2])
          10'h000: region = REG_CTRL;
          10'h001: region = REG_STATUS;
          10'h002: region = REG_INFO;
          10'h003: region = REG_MEMTEST;
          10'h004: region = REG_ZONE;
          10'h005: region = REG_SHIFT;
          default: region = REG_NONE;
        endcase
      end
    end
    return region;
  endfunction

  // reset handshakes
  logic core_rst_seen_n;
  logic core_reset;
  logic status_reset;
  logic hold;

  dorado_sync2 u_core_rst_sync (
    .clk (clk),
    .d   (core_rst_req_n),
    .q   (core_rst_seen_n)
  );

  dorado_sync2 u_ack_sync (
    .clk (clk),
    .d   (core_block_ack),
    .q   (hold)
  );

  assign core_reset = ~core_rst_seen_n;

  // the acknowledgment trails the view by one cycle, and STATUS stays at its reset value until it drops
  always_ff @(posedge clk) begin
    axi_block_ack <= core_reset;
  end

  assign status_reset = core_reset | axi_block_ack;

  // handshakes
  logic    write_ready;
  logic    read_ready;
  logic    write_accept;
  logic    read_accept;
  logic    rvalid_next;
  region_t write_region;
  region_t read_region;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_ready & s_axi_arvalid;
  assign rvalid_next = read_accept | (s_axi_rvalid & ~s_axi_rready);

  assign write_region = decode(s_axi_awaddr);
  assign read_region = decode(s_axi_araddr);

  // AW and W are taken together, so the ready pulse waits until both are valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~hold;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_region == REG_NONE) ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      read_ready <= ~rvalid_next & ~hold;
      s_axi_rvalid <= rvalid_next;
      if (read_accept) begin
        s_axi_rresp <= (read_region == REG_NONE) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // write strobes
  logic       ctrl_write;
  logic       status_write;
  logic       memtest_write;
  logic       zone_write;
  logic       shift_write;
  logic [7:0] steer_write;
  logic [31:0] near_write;
  logic       commit;

  assign ctrl_write = write_accept && (write_region == REG_CTRL) && s_axi_wstrb[0];
  assign status_write = write_accept && (write_region == REG_STATUS) && s_axi_wstrb[0];
  assign memtest_write = write_accept && (write_region == REG_MEMTEST) && s_axi_wstrb[0];
  assign zone_write = write_accept && (write_region == REG_ZONE);
  assign shift_write = write_accept && (write_region == REG_SHIFT);
  assign steer_write = (write_accept && (write_region == REG_STEER)) ? 8'(1) << s_axi_awaddr[4:2] : 8'd0;
  assign near_write = (write_accept && (write_region == REG_NEAR)) ? 32'(1) << s_axi_awaddr[6:2] : 32'd0;
  assign commit = ctrl_write & s_axi_wdata[1];

  // staging set, gated per byte lane
  logic [15:0]       zone_length;
  logic [2:0]        zone_last;
  logic [3:0]        az_shift;
  logic [4:0]        out_shift;
  logic [7:0][15:0]  steer_stage;
  logic [31:0][15:0] near_stage;

  for (genvar lane = 0; lane < 2; lane++) begin : g_zone_length
    dorado_regs_field #(.WIDTH(8)) u_field (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .write     (zone_write & s_axi_wstrb[lane]),
      .d         (s_axi_wdata[8*lane +: 8]),
      .q         (zone_length[8*lane +: 8])
    );
  end

  dorado_regs_field #(.WIDTH(3)) u_zone_last (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .write     (zone_write & s_axi_wstrb[2]),
    .d         (s_axi_wdata[18:16]),
    .q         (zone_last)
  );

  dorado_regs_field #(.WIDTH(4), .RESET(AZ_SHIFT_RESET)) u_az_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .write     (shift_write & s_axi_wstrb[0]),
    .d         (s_axi_wdata[3:0]),
    .q         (az_shift)
  );

  dorado_regs_field #(.WIDTH(5), .RESET(OUT_SHIFT_RESET)) u_out_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .write     (shift_write & s_axi_wstrb[1]),
    .d         (s_axi_wdata[12:8]),
    .q         (out_shift)
  );

  for (genvar word = 0; word < 8; word++) begin : g_steer
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      dorado_regs_field #(.WIDTH(8)) u_field (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .write     (steer_write[word] & s_axi_wstrb[lane]),
        .d         (s_axi_wdata[8*lane +: 8]),
        .q         (steer_stage[word][8*lane +: 8])
      );
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_near
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      dorado_regs_field #(.WIDTH(8)) u_field (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .write     (near_write[word] & s_axi_wstrb[lane]),
        .d         (s_axi_wdata[8*lane +: 8]),
        .q         (near_stage[word][8*lane +: 8])
      );
    end
  end

  // core view of the commit sequence
  logic [1:0] core_seq;

  assign core_seq = status_reset ? 2'd0 : core_status.seq;

  // A committed set never takes sequence 0, the core's capture after a core reset, so a set reads as
  // pending after a core reset until a snapshot start captures it. A commit moves the sequence to a value
  // that differs from both the core's last capture and the current one, so a commit on the edge of a
  // capture still reads as pending.
  function automatic logic [1:0] next_seq(input logic [1:0] seq);
    return (seq == 2'd3) ? 2'd1 : seq + 2'd1;
  endfunction

  commit_set_t staged;

  assign staged.seq = (committed.seq == next_seq(core_seq)) ? next_seq(next_seq(core_seq)) : next_seq(core_seq);
  assign staged.zone_len_m1 = zone_length;
  assign staged.zone_last = zone_last;
  assign staged.az_shift = az_shift;
  assign staged.out_shift = out_shift;
  assign staged.az_steer = {steer_stage[0], steer_stage[1], steer_stage[2], steer_stage[3]};
  assign staged.el_steer = {steer_stage[4], steer_stage[5], steer_stage[6], steer_stage[7]};

  for (genvar z = 0; z < ZONES; z++) begin : g_staged_near
    assign staged.az_near[z] = {near_stage[2*z], near_stage[2*z+1]};
    assign staged.el_near[z] = {near_stage[16+2*z], near_stage[16+2*z+1]};
  end

  // committed set
  commit_set_t cleared;
  logic        commit_gclk;

  // an AXI reset installs the default set as a new commit
  always_comb begin
    cleared = '0;
    cleared.seq = next_seq(core_seq);
    cleared.az_shift = AZ_SHIFT_RESET;
    cleared.out_shift = OUT_SHIFT_RESET;
  end

  dorado_cg u_commit_cg (
    .clk         (clk),
    .enable      (commit | hold),
    .test_enable (scan_mode),
    .gclk        (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    if (hold) begin
      committed <= cleared;
    end else begin
      committed <= staged;
    end
  end

  // enable and command toggles
  always_ff @(posedge clk) begin
    if (hold) begin
      enable <= 1'b0;
      restart_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      // from revision 1.1 a write with COMMIT or RESTART set leaves ENABLE as it is
      if (ctrl_write && !s_axi_wdata[1] && !s_axi_wdata[2]) begin
        enable <= s_axi_wdata[0];
      end
      if (ctrl_write) begin
        restart_toggle <= restart_toggle ^ s_axi_wdata[2];
      end
      if (status_write) begin
        clear_toggle <= clear_toggle ^ s_axi_wdata[1];
      end
    end
  end

  // memory self-test start
  logic memtest_pending;
  logic memtest_busy;
  logic start_request;
  logic start_refused;
  logic start_taken;
  logic refused;

  // a start stays pending for the cycle until the core has seen its toggle
  assign memtest_pending = memtest_toggle ^ memtest_seen;
  assign memtest_busy = memtest_pending | memtest_status.busy;
  assign start_request = memtest_write & s_axi_wdata[0];
  assign start_refused = enable | core_status.busy | status_reset | memtest_busy | scan_mode;
  assign start_taken = start_request & ~start_refused;

  always_ff @(posedge clk) begin
    if (hold) begin
      memtest_toggle <= 1'b0;
      memtest_check <= 1'b0;
    end else if (start_taken) begin
      memtest_toggle <= ~memtest_toggle;
      memtest_check <= s_axi_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start_request) begin
      refused <= start_refused;
    end
  end

  // read data
  logic [31:0] read_data;
  logic [6:0]  status_word;
  logic [15:0] memtest_word;
  logic        read_gclk;

  always_comb begin
    if (status_reset) begin
      status_word = {3'd0, 1'b1, 1'b0, 1'b0, 1'b1};
    end else begin
      status_word = {core_status.zone, 1'b0, core_status.busy, core_status.tag_error, committed.seq != core_status.seq};
    end
  end

  always_comb begin
    if (status_reset) begin
      memtest_word = {10'd0, refused, 5'd0};
    end else begin
      memtest_word = {memtest_status.bank_fail, 2'd0, refused, memtest_status.bank_fail != 8'd0,
                      memtest_status.done, memtest_busy, memtest_status.check, 1'b0};
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (read_region)
      REG_CTRL: read_data[0] = enable;
      REG_STATUS: read_data[6:0] = status_word;
      REG_INFO: read_data = {8'd0, REVISION, 8'(FIFO_DEPTH), 6'd0, 2'(LANES)};
      REG_MEMTEST: read_data[15:0] = memtest_word;
      REG_ZONE: read_data = {13'd0, zone_last, zone_length};
      REG_SHIFT: read_data = {19'd0, out_shift, 4'd0, az_shift};
      REG_STEER: read_data[15:0] = steer_stage[s_axi_araddr[4:2]];
      REG_NEAR: read_data[15:0] = near_stage[s_axi_araddr[6:2]];
      default: read_data = 32'd0;
    endcase
  end

  dorado_cg u_read_cg (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_mode),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

  // checks
  a_one_write: assert property (@(posedge clk) !write_accept || !s_axi_bvalid);
  a_one_read: assert property (@(posedge clk) !read_accept || !s_axi_rvalid);

endmodule
