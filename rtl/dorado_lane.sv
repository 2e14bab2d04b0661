module dorado_lane
  import dorado_pkg::*;
#(
  parameter int IN_BITS = 12,
  parameter int PRODUCT_BITS = 26,
  parameter int ACC_BITS = 30
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,
  input  logic                       issue,
  input  logic                       first,
  input  logic [15:0]                steer,

  // the pass's shared near-field term and samples, see dorado_lane_feed
  input  logic [17:0]                quad_start,
  input  logic [17:0]                quad,
  input  logic signed [IN_BITS-1:0]  trig_x_i,
  input  logic signed [IN_BITS-1:0]  trig_x_q,
  input  logic                       trig_first,
  input  logic                       trig_last,
  output logic                       acc_valid,
  output logic [ACC_BITS-1:0]        acc_i,
  output logic [ACC_BITS-1:0]        acc_q
);

  // stage valids and beam flags
  logic phase_valid;
  logic trig_valid;
  logic partial_valid;
  logic product_valid;
  logic partial_first;
  logic partial_last;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      trig_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      phase_valid <= issue;
      trig_valid <= phase_valid;
      partial_valid <= trig_valid;
      product_valid <= partial_valid;
      partial_first <= trig_first;
      partial_last <= trig_last;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // phase
  logic [PHASE_BITS-1:6] phase;

  dorado_coef_gen u_coef_gen (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .issue      (issue),
    .first      (first),
    .steer      (steer),
    .quad_start (quad_start),
    .quad       (quad),
    .phase      (phase)
  );

  // sine and cosine
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [12:0] sine_magnitude;
  logic [12:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = phase[15:14];
  assign index = phase[13:6];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  dorado_trig_rom u_sine_rom (
    .index (quadrant[0] ? ~index : index),
    .value (sine_magnitude)
  );

  dorado_trig_rom u_cosine_rom (
    .index (quadrant[0] ? index : ~index),
    .value (cosine_magnitude)
  );

  logic        trig_gclk;
  logic [12:0] sine;
  logic [12:0] cosine;
  logic        trig_sine_negative;
  logic        trig_cosine_negative;

  dorado_cg u_trig_cg (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_mode),
    .gclk        (trig_gclk)
  );

  // table outputs are registered as magnitudes, because negating them here
  // cost about 570 cells in synthesis
  always_ff @(posedge trig_gclk) begin
    sine <= sine_magnitude;
    cosine <= cosine_magnitude;
    trig_sine_negative <= sine_negative;
    trig_cosine_negative <= cosine_negative;
  end

  // complex multiply
  logic signed [PRODUCT_BITS-1:0] y_i;
  logic signed [PRODUCT_BITS-1:0] y_q;

  dorado_cmul #(
    .IN_BITS      (IN_BITS),
    .PRODUCT_BITS (PRODUCT_BITS)
  ) u_cmul (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .operand_valid   (trig_valid),
    .partial_valid   (partial_valid),
    .x_i             (trig_x_i),
    .x_q             (trig_x_q),
    .cosine          (cosine),
    .sine            (sine),
    .cosine_negative (trig_cosine_negative),
    .sine_negative   (trig_sine_negative),
    .y_i             (y_i),
    .y_q             (y_q)
  );

  // accumulate
  logic                       acc_gclk;
  logic signed [ACC_BITS-1:0] acc_sum_i;
  logic signed [ACC_BITS-1:0] acc_sum_q;

  dorado_cg u_acc_cg (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_mode),
    .gclk        (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    if (product_first) begin
      acc_sum_i <= ACC_BITS'(y_i);
      acc_sum_q <= ACC_BITS'(y_q);
    end else begin
      acc_sum_i <= acc_sum_i + ACC_BITS'(y_i);
      acc_sum_q <= acc_sum_q + ACC_BITS'(y_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= product_valid & product_last;
    end
  end

  assign acc_i = acc_sum_i;
  assign acc_q = acc_sum_q;

endmodule
