module dorado_bf
  import dorado_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // channelizer
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [2:0]   chan_row,
  input  logic [3:0]   chan_bin,
  input  logic [191:0] chan_i,
  input  logic [191:0] chan_q,

  // detector
  output logic         det_valid,
  input  logic         det_ready,
  output logic [8:0]   det_beam,
  output logic [3:0]   det_bin,
  output logic [15:0]  det_i,
  output logic [15:0]  det_q,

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

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic axi_tree_clk;
  logic core_rst_n;
  logic axi_core_rst_n;

  dorado_clk_mux u_axi_clk_mux (
    .clk_func  (axi_clk),
    .clk_scan  (clk),
    .scan_mode (scan_mode),
    .clk_out   (axi_tree_clk)
  );

  dorado_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  dorado_rst_sync u_axi_rst_sync (
    .clk       (axi_tree_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_core_rst_n)
  );

  // chains are stitched after placement; the ports stay quiet until then
  assign scan_out = 8'h00;

  // register domain to core
  commit_set_t  committed;
  logic         enable_axi;
  logic         restart_toggle;
  logic         clear_toggle;
  logic         core_block_ack;
  logic         axi_block_ack;
  core_status_t core_status;
  logic         memtest_toggle;
  logic         memtest_check;
  logic         memtest_seen;

  // memory self-test in the corner turn
  logic            memtest_start;
  logic            memtest_clear;
  memtest_status_t memtest_status;

  // ingest to azimuth
  logic         enable;
  logic         snap_count;
  logic         snap_open;
  logic         tag_error;
  logic         ingest_busy;
  logic         bin_valid;
  logic         bin_first;
  logic         bin_last;
  logic         bin_snap;
  logic [2:0]   bin_row;
  logic [3:0]   bin_bin;
  logic [191:0] bin_i;
  logic [191:0] bin_q;
  logic         bin_done;
  logic         abort_valid;
  logic         abort_snap;

  // azimuth to corner turn
  logic         az_take;
  logic         az_free;
  logic         az_buf;
  logic         az_release;
  logic         az_busy;
  pass_cfg_t    az_cfg;
  logic         wr_valid;
  logic         wr_last;
  logic [1:0]   wr_bank;
  logic [8:0]   wr_addr;
  logic         wr_half;
  logic [31:0]  wr_data;

  // corner turn to elevation
  logic         el_full;
  logic         el_buf;
  logic         el_take;
  logic         rd_valid;
  logic         rd_last;
  logic [1:0]   rd_bank;
  logic [8:0]   rd_addr;
  logic [63:0]  rd_data;
  logic         ct_busy;
  pass_cfg_t [1:0] buf_el_cfg;

  // elevation to output
  logic [LANES-1:0]                  res_valid;
  logic [LANES-1:0][EL_ACC_BITS-1:0] res_i;
  logic [LANES-1:0][EL_ACC_BITS-1:0] res_q;
  logic [LANES-1:0][8:0]             res_beam;
  logic [3:0]                        res_bin;
  logic [4:0]                        res_shift;
  logic                              fifo_pop;
  logic                              el_busy;
  logic                              out_busy;

  dorado_regs u_regs (
    .clk            (axi_tree_clk),
    .rst_n          (axi_core_rst_n),
    .core_rst_req_n (rst_n),
    .scan_mode      (scan_mode),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .committed      (committed),
    .enable         (enable_axi),
    .restart_toggle (restart_toggle),
    .clear_toggle   (clear_toggle),
    .core_block_ack (core_block_ack),
    .axi_block_ack  (axi_block_ack),
    .core_status    (core_status),
    .memtest_toggle (memtest_toggle),
    .memtest_check  (memtest_check),
    .memtest_seen   (memtest_seen),
    .memtest_status (memtest_status)
  );

  dorado_cfg u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_req_n  (axi_rst_n),
    .scan_mode      (scan_mode),
    .committed      (committed),
    .enable_axi     (enable_axi),
    .restart_toggle (restart_toggle),
    .clear_toggle   (clear_toggle),
    .axi_block_ack  (axi_block_ack),
    .core_block_ack (core_block_ack),
    .core_status    (core_status),
    .memtest_toggle (memtest_toggle),
    .memtest_seen   (memtest_seen),
    .memtest_start  (memtest_start),
    .memtest_clear  (memtest_clear),
    .memtest_busy   (memtest_status.busy),
    .enable         (enable),
    .snap_count     (snap_count),
    .snap_open      (snap_open),
    .tag_error      (tag_error),
    .busy           (ingest_busy | az_busy | ct_busy | el_busy | out_busy),
    .az_take        (az_take),
    .az_buf         (az_buf),
    .az_cfg         (az_cfg),
    .buf_el_cfg     (buf_el_cfg)
  );

  dorado_ingest u_ingest (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .chan_valid  (chan_valid),
    .chan_ready  (chan_ready),
    .chan_row    (chan_row),
    .chan_bin    (chan_bin),
    .chan_i      (chan_i),
    .chan_q      (chan_q),
    .enable      (enable),
    .snap_count  (snap_count),
    .snap_open   (snap_open),
    .tag_error   (tag_error),
    .busy        (ingest_busy),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_snap    (bin_snap),
    .bin_row     (bin_row),
    .bin_bin     (bin_bin),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_done    (bin_done),
    .abort_valid (abort_valid),
    .abort_snap  (abort_snap)
  );

  dorado_az u_az (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_snap    (bin_snap),
    .bin_row     (bin_row),
    .bin_bin     (bin_bin),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_done    (bin_done),
    .abort_valid (abort_valid),
    .abort_snap  (abort_snap),
    .az_take     (az_take),
    .az_free     (az_free),
    .az_release  (az_release),
    .az_cfg      (az_cfg),
    .busy        (az_busy),
    .wr_valid    (wr_valid),
    .wr_last     (wr_last),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_half     (wr_half),
    .wr_data     (wr_data)
  );

  dorado_ct u_ct (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .az_take    (az_take),
    .az_free    (az_free),
    .az_buf     (az_buf),
    .az_release (az_release),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_half    (wr_half),
    .wr_data    (wr_data),
    .el_full    (el_full),
    .el_buf     (el_buf),
    .el_take    (el_take),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .test_start  (memtest_start),
    .test_check  (memtest_check),
    .test_clear  (memtest_clear),
    .test_status (memtest_status),
    .busy       (ct_busy)
  );

  dorado_el u_el (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .el_full    (el_full),
    .el_buf     (el_buf),
    .el_take    (el_take),
    .buf_el_cfg (buf_el_cfg),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .res_valid  (res_valid),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_beam   (res_beam),
    .res_bin    (res_bin),
    .res_shift  (res_shift),
    .fifo_pop   (fifo_pop),
    .busy       (el_busy)
  );

  dorado_out u_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .res_valid (res_valid),
    .res_i     (res_i),
    .res_q     (res_q),
    .res_beam  (res_beam),
    .res_bin   (res_bin),
    .res_shift (res_shift),
    .fifo_pop  (fifo_pop),
    .busy      (out_busy),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_beam  (det_beam),
    .det_bin   (det_bin),
    .det_i     (det_i),
    .det_q     (det_q)
  );

endmodule
