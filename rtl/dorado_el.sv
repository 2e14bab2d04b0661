module dorado_el
  import dorado_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // corner turn
  input  logic                              el_full,
  input  logic                              el_buf,
  output logic                              el_take,
  input  pass_cfg_t [1:0]                   buf_el_cfg,
  output logic                              rd_valid,
  output logic                              rd_last,
  output logic [1:0]                        rd_bank,
  output logic [8:0]                        rd_addr,
  input  logic [63:0]                       rd_data,

  // output stage
  output logic [LANES-1:0]                  res_valid,
  output logic [LANES-1:0][EL_ACC_BITS-1:0] res_i,
  output logic [LANES-1:0][EL_ACC_BITS-1:0] res_q,
  output logic [LANES-1:0][8:0]             res_beam,
  output logic [3:0]                        res_bin,
  output logic [4:0]                        res_shift,
  input  logic                              fifo_pop,

  output logic                              busy
);

  localparam int SLOT_BITS = (EL_SLOTS > 1) ? $clog2(EL_SLOTS) : 1;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int TAG_DEPTH = 2 + LANE_LATENCY / ROWS;
  localparam int TAG_BITS = $clog2(TAG_DEPTH);
  localparam logic [8:0] LAST_SET = 9'd511;

  // row set fetch
  logic [3:0] fetch_step;
  logic [8:0] fetch_addr;
  logic       fetch_half;
  logic       fetch_buffer;
  logic       holding;
  logic [1:0] half_ready;
  logic [1:0] half_buffer;
  logic       fetch_start;
  logic       read_issue;
  logic       row_load;
  logic [1:0] row_bank;

  assign fetch_start = (fetch_step == 4'd0) && !half_ready[fetch_half] && (holding || el_full);
  assign el_take = fetch_start && !holding;
  assign read_issue = fetch_start || (fetch_step >= 4'd1 && fetch_step <= 4'd3);
  // steps 1 to 4 present the reads of banks 0 to 3, and steps 5 to 8 load the
  // row register, five edges after each read address
  assign row_load = (fetch_step >= 4'd5) && (fetch_step <= 4'd8);
  assign row_bank = 2'(fetch_step - 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step <= 4'd0;
      fetch_addr <= 9'd0;
      fetch_half <= 1'b0;
      fetch_buffer <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_step <= 4'd1;
      end else if (fetch_step == 4'd8) begin
        fetch_step <= 4'd0;
        fetch_half <= !fetch_half;
      end else if (fetch_step != 4'd0) begin
        fetch_step <= fetch_step + 4'd1;
      end

      if (el_take) begin
        fetch_buffer <= el_buf;
        holding <= 1'b1;
      end else if (fetch_step == 4'd4 && fetch_addr == LAST_SET) begin
        holding <= 1'b0;
      end

      if (fetch_step == 4'd4) begin
        fetch_addr <= fetch_addr + 9'd1;
      end
    end
  end

  // read address registers
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= read_issue;
      rd_last <= (fetch_step == 4'd3) && (fetch_addr == LAST_SET);
    end
  end

  dorado_cg u_read_cg (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_bank <= fetch_step[1:0];
    rd_addr <= fetch_addr;
  end

  // double row register, one gated word pair per half and bank
  logic [7:0][63:0] pair_word;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic        pair_clk;
    logic [63:0] pair;

    dorado_cg u_cg (
      .clk         (clk),
      .enable      (row_load && fetch_half == 1'(p / 4) && row_bank == 2'(p % 4)),
      .test_enable (scan_mode),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= rd_data;
    end

    assign pair_word[p] = pair;
  end

  // compute sequencer
  logic                   compute_half;
  logic [8:0]             compute_addr;
  logic [SLOT_BITS-1:0]   slot;
  logic [2:0]             term;
  logic [CREDIT_BITS-1:0] credit;
  logic [3:0]             beam0;
  logic [CREDIT_BITS-1:0] slot_beams;
  logic [LANES-1:0]       lane_active;
  logic                   last_slot;
  logic                   slot_go;
  logic                   issue;
  logic                   set_done;
  logic                   set_go;
  logic                   first_set;
  logic                   bin_zero;

  assign beam0 = 4'(int'(slot) * LANES);
  assign last_slot = (slot == SLOT_BITS'(EL_SLOTS - 1));
  assign slot_go = (term == 3'd0) && half_ready[compute_half] && (credit >= slot_beams);
  assign issue = (term != 3'd0) || slot_go;
  assign set_done = issue && (term == 3'd7) && last_slot;
  assign set_go = slot_go && (slot == '0);

  always_comb begin
    slot_beams = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = (5'(beam0) + 5'(l)) < 5'(EL_BEAMS);
      if (lane_active[l]) begin
        slot_beams = slot_beams + 1'b1;
      end
    end
  end

  // first_set and bin_zero are registered from the next compute_addr to keep the
  // compares off the steering path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_half <= 1'b0;
      compute_addr <= 9'd0;
      first_set <= 1'b1;
      bin_zero <= 1'b1;
      slot <= '0;
      term <= 3'd0;
    end else if (issue) begin
      term <= term + 3'd1;
      if (term == 3'd7) begin
        slot <= last_slot ? '0 : slot + 1'b1;
      end
      if (set_done) begin
        compute_half <= !compute_half;
        compute_addr <= compute_addr + 9'd1;
        first_set <= (compute_addr == LAST_SET);
        bin_zero <= (compute_addr[3:0] == 4'd15);
      end
    end
  end

  // row set halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_ready[h] <= 1'b0;
      end else if (fetch_step == 4'd8 && fetch_half == h) begin
        half_ready[h] <= 1'b1;
      end else if (set_done && compute_half == h) begin
        half_ready[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_start && fetch_half == h) begin
        half_buffer[h] <= holding ? fetch_buffer : el_buf;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(FIFO_DEPTH);
    end else begin
      credit <= credit - (slot_go ? slot_beams : '0) + CREDIT_BITS'(fifo_pop);
    end
  end

  // configuration
  // the working copy is loaded when the lanes start the first set, and the shift
  // travels with each slot, because the buffer copy can be replaced once the
  // buffer is released, two row sets before the snapshot ends
  pass_cfg_t working;
  pass_cfg_t source;
  logic      working_clk;

  assign source = first_set ? buf_el_cfg[half_buffer[compute_half]] : working;

  dorado_cg u_working_cg (
    .clk         (clk),
    .enable      (set_go && first_set),
    .test_enable (scan_mode),
    .gclk        (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= source;
  end

  // steering s(b,k) = origin + b*step, near-field n(z,k), stepped along k
  logic [15:0]             steer_origin;
  logic [15:0]             steer_step;
  logic [15:0]             near_value;
  logic [15:0]             origin_next;
  logic [15:0]             step_next;
  logic [15:0]             near_next;
  logic [LANES-1:0][15:0]  steer;
  logic                    set_clk;
  logic                    slot_clk;

  // later bins take their increments from the working copy, which keeps the
  // buffer copy off the two-adder path
  assign origin_next = bin_zero ? source.steer.base : steer_origin + working.steer.bin;
  assign step_next = bin_zero ? source.steer.beam : steer_step + working.steer.cross_term;
  assign near_next = bin_zero ? source.near.base : near_value + working.near.bin;

  dorado_cg u_set_cg (
    .clk         (clk),
    .enable      (set_go),
    .test_enable (scan_mode),
    .gclk        (set_clk)
  );

  always_ff @(posedge set_clk) begin
    steer_origin <= origin_next;
    steer_step <= step_next;
    near_value <= near_next;
  end

  dorado_cg u_slot_cg (
    .clk         (clk),
    .enable      (slot_go),
    .test_enable (scan_mode),
    .gclk        (slot_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_steer
    always_ff @(posedge slot_clk) begin
      if (slot == '0) begin
        steer[l] <= bin_zero ? source.steer.base + 16'(l) * source.steer.beam : origin_next + 16'(l) * step_next;
      end else begin
        steer[l] <= steer[l] + 16'(LANES) * steer_step;
      end
    end
  end

  // lane inputs
  logic [LANES-1:0] lane_issue;
  logic             lane_first;
  logic [31:0]      term_data;
  logic             term_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_issue <= '0;
      lane_first <= 1'b0;
    end else begin
      lane_issue <= issue ? lane_active : '0;
      lane_first <= slot_go;
    end
  end

  dorado_cg u_term_cg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_mode),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_data <= pair_word[{compute_half, term[2:1]}][32 * term[0] +: 32];
  end

  // one copy of the near-field term and the rows for all lanes, which follows
  // lane 0's issue, as lane 0 takes every issue
  logic [17:0]                 quad_start;
  logic [17:0]                 quad;
  logic signed [BEAM_BITS-1:0] trig_x_i;
  logic signed [BEAM_BITS-1:0] trig_x_q;
  logic                        trig_first;
  logic                        trig_last;

  dorado_lane_feed #(
    .IN_BITS (BEAM_BITS),
    .TERMS   (ROWS)
  ) u_feed (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .issue      (lane_issue[0]),
    .first      (lane_first),
    .near       (near_value),
    .x_i        (term_data[15:0]),
    .x_q        (term_data[31:16]),
    .quad_start (quad_start),
    .quad       (quad),
    .trig_x_i   (trig_x_i),
    .trig_x_q   (trig_x_q),
    .trig_first (trig_first),
    .trig_last  (trig_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dorado_lane #(
      .IN_BITS      (BEAM_BITS),
      .PRODUCT_BITS (EL_PRODUCT_BITS),
      .ACC_BITS     (EL_ACC_BITS)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .issue      (lane_issue[l]),
      .first      (lane_first),
      .steer      (steer[l]),
      .quad_start (quad_start),
      .quad       (quad),
      .trig_x_i   (trig_x_i),
      .trig_x_q   (trig_x_q),
      .trig_first (trig_first),
      .trig_last  (trig_last),
      .acc_valid  (res_valid[l]),
      .acc_i      (res_i[l]),
      .acc_q      (res_q[l])
    );
  end

  // slot tags, in flight beside the lanes
  typedef struct packed {
    logic [4:0] az_beam;
    logic [3:0] bin;
    logic [3:0] beam0;
    logic [4:0] shift;
  } slot_tag_t;

  logic [TAG_BITS-1:0]        tag_write;
  logic [TAG_BITS-1:0]        tag_read;
  slot_tag_t [TAG_DEPTH-1:0]  tag_entry;
  slot_tag_t                   tag_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (slot_go) begin
        tag_write <= (tag_write == TAG_BITS'(TAG_DEPTH - 1)) ? '0 : tag_write + 1'b1;
      end
      if (res_valid[0]) begin
        tag_read <= (tag_read == TAG_BITS'(TAG_DEPTH - 1)) ? '0 : tag_read + 1'b1;
      end
    end
  end

  for (genvar t = 0; t < TAG_DEPTH; t++) begin : g_tag
    logic      tag_clk;
    slot_tag_t tag;

    dorado_cg u_cg (
      .clk         (clk),
      .enable      (slot_go && tag_write == TAG_BITS'(t)),
      .test_enable (scan_mode),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= '{az_beam: compute_addr[8:4], bin: compute_addr[3:0], beam0: beam0, shift: source.shift};
    end

    assign tag_entry[t] = tag;
  end

  // the head is registered one cycle ahead, with the tag being written passed straight through,
  // so the output stage's rounding starts from a flop rather than from the queue's read mux
  logic [TAG_BITS-1:0] tag_next;
  logic                head_clk;

  assign tag_next = !res_valid[0] ? tag_read : (tag_read == TAG_BITS'(TAG_DEPTH - 1)) ? '0 : tag_read + 1'b1;

  dorado_cg u_head_cg (
    .clk         (clk),
    .enable      (res_valid[0] | slot_go),
    .test_enable (scan_mode),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (slot_go && tag_write == tag_next) begin
      tag_head <= '{az_beam: compute_addr[8:4], bin: compute_addr[3:0], beam0: beam0, shift: source.shift};
    end else begin
      tag_head <= tag_entry[tag_next];
    end
  end

  assign res_bin = tag_head.bin;
  assign res_shift = tag_head.shift;

  for (genvar l = 0; l < LANES; l++) begin : g_beam
    assign res_beam[l] = {tag_head.az_beam, tag_head.beam0 + 4'(l)};
  end

  assign busy = holding || (half_ready != 2'b00) || (fetch_step != 4'd0) || (term != 3'd0)
             || (credit != CREDIT_BITS'(FIFO_DEPTH));

  // read data must reach the row register five edges after its address
  logic [3:0]      read_age;
  logic [3:0][1:0] read_age_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= '0;
      read_age_bank <= '0;
    end else begin
      read_age <= {read_age[2:0], rd_valid};
      read_age_bank <= {read_age_bank[2:0], rd_bank};
      a_row_latency : assert (row_load == read_age[3]);
      a_row_bank : assert (!row_load || row_bank == read_age_bank[3]);
      a_credit : assert (credit <= CREDIT_BITS'(FIFO_DEPTH));
      a_lanes_together : assert (res_valid == '0 || res_valid[0]);
      a_lane_zero_issue : assert (lane_issue == '0 || lane_issue[0]);
    end
  end

endmodule
