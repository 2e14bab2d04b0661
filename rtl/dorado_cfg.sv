module dorado_cfg
  import dorado_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_rst_req_n,
  input  logic            scan_mode,

  // register domain
  input  commit_set_t     committed,
  input  logic            enable_axi,
  input  logic            restart_toggle,
  input  logic            clear_toggle,
  input  logic            axi_block_ack,
  output logic            core_block_ack,
  output core_status_t    core_status,
  input  logic            memtest_toggle,
  output logic            memtest_seen,

  // memory self-test
  output logic            memtest_start,
  output logic            memtest_clear,
  input  logic            memtest_busy,

  // ingest
  output logic            enable,
  input  logic            snap_count,
  input  logic            snap_open,
  input  logic            tag_error,
  input  logic            busy,

  // passes
  input  logic            az_take,
  input  logic            az_buf,
  output pass_cfg_t       az_cfg,
  output pass_cfg_t [1:0] buf_el_cfg
);

  // reset handshakes
  logic axi_rst_seen_n;
  logic axi_reset;
  logic axi_quiet;
  logic core_hold;

  dorado_sync2 u_axi_rst_sync (
    .clk (clk),
    .d   (axi_rst_req_n),
    .q   (axi_rst_seen_n)
  );

  dorado_sync2 u_ack_sync (
    .clk (clk),
    .d   (axi_block_ack),
    .q   (core_hold)
  );

  assign axi_reset = ~axi_rst_seen_n;

  // the acknowledgment trails the view by one cycle, which also gives the quiet cycle after the reset
  always_ff @(posedge clk) begin
    core_block_ack <= axi_reset;
  end

  assign axi_quiet = axi_reset | core_block_ack;

  // toggle receivers
  logic awake;
  logic events_on;
  logic restart_seen;
  logic clear_seen;
  logic restart_event;
  logic clear_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // the receivers follow the toggles through both resets and leave no stale difference behind
  always_ff @(posedge clk) begin
    restart_seen <= restart_toggle;
    clear_seen <= clear_toggle;
    memtest_seen <= memtest_toggle;
  end

  assign events_on = awake & ~axi_quiet & ~core_hold;
  assign restart_event = events_on & (restart_toggle ^ restart_seen);
  assign clear_event = events_on & (clear_toggle ^ clear_seen);
  assign memtest_start = events_on & (memtest_toggle ^ memtest_seen);
  assign memtest_clear = core_hold;

  // effective enable
  logic enable_seen;
  logic enable_rise;

  // intake stays closed while the memory self-test runs
  assign enable = enable_axi & ~axi_quiet & ~core_hold & ~memtest_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  assign enable_rise = enable & ~enable_seen;

  // range zone
  logic        restart_armed;
  logic        restart_now;
  logic [15:0] zone_count;
  logic        zone_done;
  logic [2:0]  zone;
  logic [2:0]  start_zone;

  // a restart or ENABLE written on the edge before a counted start arrives as an event in the start's
  // own cycle and still applies to it
  assign restart_now = restart_armed | restart_event | enable_rise;
  assign zone_done = zone_count >= committed.zone_len_m1;

  always_comb begin
    if (restart_now) begin
      start_zone = 3'd0;
    end else if (!zone_done) begin
      start_zone = zone;
    end else if (zone >= committed.zone_last) begin
      start_zone = 3'd0;
    end else begin
      start_zone = zone + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= 1'b1;
      zone_count <= 16'd0;
    end else begin
      restart_armed <= restart_now & ~snap_count;
      if (snap_count) begin
        zone_count <= (restart_now | zone_done) ? 16'd0 : zone_count + 16'd1;
      end
    end
  end

  // status sources
  logic [1:0] status_seq;
  logic status_error;
  logic status_busy;

  // the error pulse and the clear event each trail their edge by one cycle, and an error taken on the
  // clear's edge must win
  always_ff @(posedge clk) begin
    if (core_hold) begin
      status_seq <= 2'd0;
      status_error <= 1'b0;
      status_busy <= 1'b0;
      zone <= 3'd0;
    end else begin
      if (snap_open) begin
        status_seq <= committed.seq;
      end
      status_error <= tag_error | (status_error & ~clear_event);
      status_busy <= busy;
      if (snap_count) begin
        zone <= start_zone;
      end
    end
  end

  assign core_status.seq = status_seq;
  assign core_status.tag_error = status_error;
  assign core_status.busy = status_busy;
  assign core_status.zone = zone;

  // pending copy
  logic   pending_gclk;
  steer_t pending_az_steer;
  near_t  pending_az_near;
  logic [3:0] pending_az_shift;
  steer_t pending_el_steer;
  near_t  pending_el_near;
  logic [4:0] pending_out_shift;

  dorado_cg u_pending_cg (
    .clk         (clk),
    .enable      (snap_open),
    .test_enable (scan_mode),
    .gclk        (pending_gclk)
  );

  // every snapshot start is also a counted start and takes start_zone
  always_ff @(posedge pending_gclk) begin
    pending_az_steer <= committed.az_steer;
    pending_az_near <= committed.az_near[start_zone];
    pending_az_shift <= committed.az_shift;
    pending_el_steer <= committed.el_steer;
    pending_el_near <= committed.el_near[start_zone];
    pending_out_shift <= committed.out_shift;
  end

  // azimuth copy
  logic       az_gclk;
  steer_t     az_steer;
  near_t      az_near;
  logic [3:0] az_shift;

  dorado_cg u_az_cg (
    .clk         (clk),
    .enable      (az_take),
    .test_enable (scan_mode),
    .gclk        (az_gclk)
  );

  always_ff @(posedge az_gclk) begin
    az_steer <= pending_az_steer;
    az_near <= pending_az_near;
    az_shift <= pending_az_shift;
  end

  assign az_cfg.steer = az_steer;
  assign az_cfg.near = az_near;
  assign az_cfg.shift = {1'b0, az_shift};

  // elevation copies, one per memory buffer
  for (genvar n = 0; n < 2; n++) begin : g_buffer
    logic       el_gclk;
    steer_t     el_steer;
    near_t      el_near;
    logic [4:0] el_shift;

    dorado_cg u_cg (
      .clk         (clk),
      .enable      (az_take && (az_buf == n)),
      .test_enable (scan_mode),
      .gclk        (el_gclk)
    );

    always_ff @(posedge el_gclk) begin
      el_steer <= pending_el_steer;
      el_near <= pending_el_near;
      el_shift <= pending_out_shift;
    end

    assign buf_el_cfg[n].steer = el_steer;
    assign buf_el_cfg[n].near = el_near;
    assign buf_el_cfg[n].shift = el_shift;
  end

  // checks
  a_open_counted: assert property (@(posedge clk) !snap_open || snap_count);

endmodule
