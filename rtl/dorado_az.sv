module dorado_az
  import dorado_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // ingest
  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic         bin_last,
  input  logic         bin_snap,
  input  logic [2:0]   bin_row,
  input  logic [3:0]   bin_bin,
  input  logic [191:0] bin_i,
  input  logic [191:0] bin_q,
  output logic         bin_done,
  input  logic         abort_valid,
  input  logic         abort_snap,

  // memory buffer and configuration
  output logic         az_take,
  input  logic         az_free,
  output logic         az_release,
  input  pass_cfg_t    az_cfg,
  output logic         busy,

  // corner-turn writes
  output logic         wr_valid,
  output logic         wr_last,
  output logic [1:0]   wr_bank,
  output logic [8:0]   wr_addr,
  output logic         wr_half,
  output logic [31:0]  wr_data
);

  localparam int ELEMENT_BITS = $clog2(ELEMENTS);
  localparam int SLOT_BITS = $clog2(AZ_SLOTS);
  localparam int BEAM_INDEX_BITS = $clog2(AZ_BEAMS);
  localparam int LAST_SLOT_LANES = AZ_BEAMS - (AZ_SLOTS - 1) * LANES;

  // sequencer
  logic [ELEMENT_BITS-1:0] element;
  logic [SLOT_BITS-1:0]    slot;
  logic                    in_snapshot;
  logic                    snapshot_parity;
  logic                    abort_seen;
  logic                    release_wait;
  logic                    mid_bin;
  logic                    bin_end;
  logic                    abort_current;
  logic                    abort_presented;
  logic                    run;
  logic                    drop;
  logic                    take;
  logic                    pipeline_busy;

  assign mid_bin = (element != '0) || (slot != '0);
  assign bin_end = (element == ELEMENT_BITS'(ELEMENTS - 1)) && (slot == SLOT_BITS'(AZ_SLOTS - 1));
  assign abort_current = abort_valid && in_snapshot && (abort_snap == snapshot_parity);
  assign abort_presented = abort_valid && (abort_snap == bin_snap);

  always_comb begin
    run = 1'b0;
    drop = 1'b0;
    take = 1'b0;
    if (mid_bin) begin
      run = 1'b1;
    end else if (in_snapshot) begin
      run = bin_valid && !abort_current;
    end else if (bin_valid) begin
      // at a snapshot start, a bin that is not row 0 bin 0 is left over from an abandoned snapshot
      if (!bin_first || abort_presented) begin
        drop = 1'b1;
      end else if (!release_wait && az_free) begin
        take = 1'b1;
        run = 1'b1;
      end
    end
  end

  assign bin_done = (run && bin_end) || drop;
  assign az_take = take;
  assign az_release = release_wait && !pipeline_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      slot <= '0;
      in_snapshot <= 1'b0;
      snapshot_parity <= 1'b0;
      abort_seen <= 1'b0;
      release_wait <= 1'b0;
    end else begin
      if (run) begin
        element <= element + 1'b1;
        if (element == ELEMENT_BITS'(ELEMENTS - 1)) begin
          slot <= (slot == SLOT_BITS'(AZ_SLOTS - 1)) ? '0 : slot + 1'b1;
        end
      end

      if (take) begin
        in_snapshot <= 1'b1;
        snapshot_parity <= bin_snap;
      end

      // an abandoned snapshot finishes the bin in progress, then gives its buffer back
      if (run && bin_end) begin
        if (abort_seen || abort_current) begin
          in_snapshot <= 1'b0;
          abort_seen <= 1'b0;
          release_wait <= 1'b1;
        end else if (bin_last) begin
          in_snapshot <= 1'b0;
        end
      end else if (abort_current) begin
        if (mid_bin) begin
          abort_seen <= 1'b1;
        end else begin
          in_snapshot <= 1'b0;
          release_wait <= 1'b1;
        end
      end

      if (az_release) begin
        release_wait <= 1'b0;
      end
    end
  end

  // element select
  logic                          issue_valid;
  logic                          issue_gclk;
  logic                          slot_gclk;
  logic                          issue_first;
  logic                          issue_beam_end;
  logic [SLOT_BITS-1:0]          issue_slot;
  logic [3:0]                    issue_bin;
  logic [2:0]                    issue_row;
  logic                          issue_snapshot_last;
  logic signed [SAMPLE_BITS-1:0] issue_x_i;
  logic signed [SAMPLE_BITS-1:0] issue_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= run;
    end
  end

  dorado_cg u_issue_cg (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_mode),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_first <= element == '0;
    issue_beam_end <= element == ELEMENT_BITS'(ELEMENTS - 1);
    issue_x_i <= bin_i[SAMPLE_BITS * element +: SAMPLE_BITS];
    issue_x_q <= bin_q[SAMPLE_BITS * element +: SAMPLE_BITS];
  end

  // the slot and the bin's tags are loaded with a slot's first element, since
  // the bin is held and the slot kept for all its elements
  dorado_cg u_slot_cg (
    .clk         (clk),
    .enable      (run && element == '0),
    .test_enable (scan_mode),
    .gclk        (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    issue_slot <= slot;
    issue_bin <= bin_bin;
    issue_row <= bin_row;
    issue_snapshot_last <= bin_last;
  end

  // steering and near field
  // az_cfg turns to the new snapshot only in the cycle after az_take, which is
  // the issue cycle of its first element, so bin 0 takes its values from az_cfg
  // directly and later bins from the registers.
  logic        bin_start;
  logic        bin_zero;
  logic        steer_gclk;
  logic [15:0] near_now;
  logic [15:0] beam_step_now;
  logic [15:0] slot_step;
  logic [15:0] near_next;
  logic [15:0] beam_step_next;

  assign bin_start = issue_slot == '0;
  assign bin_zero = issue_bin == '0;
  assign near_now = bin_zero ? az_cfg.near.base : near_next;
  assign beam_step_now = bin_zero ? az_cfg.steer.beam : beam_step_next;
  assign slot_step = 16'(LANES * beam_step_now);

  dorado_cg u_steer_cg (
    .clk         (clk),
    .enable      (issue_valid && issue_first),
    .test_enable (scan_mode),
    .gclk        (steer_gclk)
  );

  // the last slot's first element is the final use of this bin's values
  always_ff @(posedge steer_gclk) begin
    if (issue_slot == SLOT_BITS'(AZ_SLOTS - 1)) begin
      beam_step_next <= beam_step_now + az_cfg.steer.cross_term;
      near_next <= near_now + az_cfg.near.bin;
    end
  end

  // lanes, fed from one copy of the near-field term and the samples, which
  // follows the pass's issue
  logic [LANES-1:0]                  lane_used;
  logic [LANES-1:0]                  acc_valid;
  logic [LANES-1:0][AZ_ACC_BITS-1:0] acc_i;
  logic [LANES-1:0][AZ_ACC_BITS-1:0] acc_q;
  logic [17:0]                       quad_start;
  logic [17:0]                       quad;
  logic signed [SAMPLE_BITS-1:0]     trig_x_i;
  logic signed [SAMPLE_BITS-1:0]     trig_x_q;
  logic                              trig_first;
  logic                              trig_last;

  dorado_lane_feed #(
    .IN_BITS (SAMPLE_BITS),
    .TERMS   (ELEMENTS)
  ) u_feed (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .issue      (issue_valid),
    .first      (issue_first),
    .near       (near_now),
    .x_i        (issue_x_i),
    .x_q        (issue_x_q),
    .quad_start (quad_start),
    .quad       (quad),
    .trig_x_i   (trig_x_i),
    .trig_x_q   (trig_x_q),
    .trig_first (trig_first),
    .trig_last  (trig_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] lane_base;
    logic [15:0] steer_now;
    logic [15:0] slot_steer;
    logic [15:0] bin_steer;

    assign lane_used[l] = (issue_slot != SLOT_BITS'(AZ_SLOTS - 1)) || (l < LAST_SLOT_LANES);
    assign lane_base = az_cfg.steer.base + 16'(l * az_cfg.steer.beam);
    assign steer_now = bin_start ? (bin_zero ? lane_base : bin_steer) : slot_steer;

    always_ff @(posedge steer_gclk) begin
      slot_steer <= steer_now + slot_step;
      if (bin_start) begin
        bin_steer <= steer_now + az_cfg.steer.bin + 16'(l * az_cfg.steer.cross_term);
      end
    end

    dorado_lane #(
      .IN_BITS      (SAMPLE_BITS),
      .PRODUCT_BITS (AZ_PRODUCT_BITS),
      .ACC_BITS     (AZ_ACC_BITS)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .issue      (issue_valid && lane_used[l]),
      .first      (issue_first),
      .steer      (steer_now),
      .quad_start (quad_start),
      .quad       (quad),
      .trig_x_i   (trig_x_i),
      .trig_x_q   (trig_x_q),
      .trig_first (trig_first),
      .trig_last  (trig_last),
      .acc_valid  (acc_valid[l]),
      .acc_i      (acc_i[l]),
      .acc_q      (acc_q[l])
    );
  end

  // slot tags, held from the last element of a slot until its writes are out
  logic                       result_pending;
  logic                       result_gclk;
  logic [3:0]                 result_shift;
  logic [2:0]                 result_row;
  logic [3:0]                 result_bin;
  logic [SLOT_BITS-1:0]       result_slot;
  logic                       result_snapshot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (issue_valid && issue_beam_end) begin
      result_pending <= 1'b1;
    end else if (acc_valid[0]) begin
      result_pending <= 1'b0;
    end
  end

  dorado_cg u_result_cg (
    .clk         (clk),
    .enable      (issue_valid && issue_beam_end),
    .test_enable (scan_mode),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_shift <= az_cfg.shift[3:0];
    result_row <= issue_row;
    result_bin <= issue_bin;
    result_slot <= issue_slot;
    result_snapshot_last <= issue_snapshot_last && (issue_slot == SLOT_BITS'(AZ_SLOTS - 1));
  end

  // round half up, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(logic [AZ_ACC_BITS-1:0] value, logic [3:0] shift);
    logic signed [AZ_ACC_BITS:0] half;
    logic signed [AZ_ACC_BITS:0] shifted;
    half = (AZ_ACC_BITS + 1)'(1) << shift >> 1;
    shifted = ($signed({value[AZ_ACC_BITS-1], value}) + half) >>> shift;
    if (shifted > 32767) begin
      return 16'h7fff;
    end else if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // rounded results of a slot
  logic [LANES-1:0][31:0]                lane_result;
  logic [LANES-1:0][BEAM_INDEX_BITS-1:0] lane_beam;
  logic [LANES-1:0]                      lane_last;
  logic [LANES-1:0]                      result_lanes;

  for (genvar l = 0; l < LANES; l++) begin : g_result
    assign result_lanes[l] = (result_slot != SLOT_BITS'(AZ_SLOTS - 1)) || (l < LAST_SLOT_LANES);
    assign lane_result[l] = {round_saturate(acc_q[l], result_shift), round_saturate(acc_i[l], result_shift)};
    assign lane_beam[l] = BEAM_INDEX_BITS'(result_slot * LANES + l);
    assign lane_last[l] = result_snapshot_last && (lane_beam[l] == BEAM_INDEX_BITS'(AZ_BEAMS - 1));
  end

  // write registers, emptied one per cycle from lane 0
  logic [LANES-1:0]                      write_valid;
  logic                                  write_gclk;
  logic [LANES-1:0][31:0]                write_data;
  logic [LANES-1:0][BEAM_INDEX_BITS-1:0] write_beam;
  logic [LANES-1:0]                      write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= acc_valid[0] ? result_lanes : write_valid >> 1;

      // protocol checks
      a_take_free : assert (az_take -> az_free);
      a_bin_held : assert (mid_bin -> bin_valid);
      a_next_bin : assert (run && in_snapshot && !mid_bin -> !bin_first);
      a_writes_out : assert (acc_valid[0] -> write_valid == '0);
      a_lanes_together : assert (acc_valid != '0 -> acc_valid[0]);
    end
  end

  dorado_cg u_write_cg (
    .clk         (clk),
    .enable      (acc_valid[0] || write_valid[0]),
    .test_enable (scan_mode),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (acc_valid[0]) begin
      write_data <= lane_result;
      write_beam <= lane_beam;
      write_last <= lane_last;
    end else begin
      write_data <= write_data >> 32;
      write_beam <= write_beam >> BEAM_INDEX_BITS;
      write_last <= write_last >> 1;
    end
  end

  assign wr_valid = write_valid[0];
  assign wr_last = write_valid[0] && write_last[0];
  assign wr_bank = result_row[2:1];
  assign wr_half = result_row[0];
  assign wr_addr = {write_beam[0], result_bin};
  assign wr_data = write_data[0];

  assign pipeline_busy = issue_valid || result_pending || (write_valid != '0);
  assign busy = in_snapshot || release_wait || mid_bin || pipeline_busy;

endmodule
