module dorado_lane_feed
  import dorado_pkg::*;
#(
  parameter int IN_BITS = 12,
  parameter int TERMS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      issue,
  input  logic                      first,
  input  logic [15:0]               near,
  input  logic signed [IN_BITS-1:0] x_i,
  input  logic signed [IN_BITS-1:0] x_q,
  output logic [17:0]               quad_start,
  output logic [17:0]               quad,
  output logic signed [IN_BITS-1:0] trig_x_i,
  output logic signed [IN_BITS-1:0] trig_x_q,
  output logic                      trig_first,
  output logic                      trig_last
);

  // one copy per pass of what its lanes share: the near-field term of the phase,
  // and the samples with their term flags on their way to the multipliers.
  // issue is lane 0's, and every other lane issues only with it.
  localparam int TERM_BITS = $clog2(TERMS);

  logic issue_gclk;
  logic growth_gclk;

  dorado_cg u_issue_cg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_mode),
    .gclk        (issue_gclk)
  );

  dorado_cg u_growth_cg (
    .clk         (clk),
    .enable      (issue && first),
    .test_enable (scan_mode),
    .gclk        (growth_gclk)
  );

  // stage valid and term count
  logic                 phase_valid;
  logic [TERM_BITS-1:0] term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= issue;

      // a beam starts on term 0 and on no other
      a_first_term : assert (issue -> first == (term == '0));
    end
  end

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= term + 1'b1;
    end
  end

  // near is zero-extended, since sign extension would turn the phase by a quarter wave
  logic [17:0] near_wide;
  logic [14:0] diff_start;

  assign near_wide = {2'b00, near};

  // (TERMS-1)^2 n, and the first difference -(4 TERMS - 8) n kept in units of 8
  assign quad_start = (near_wide << (2 * TERM_BITS)) - (near_wide << (TERM_BITS + 1)) + near_wide;
  assign diff_start = near[14:0] - (near[14:0] << (TERM_BITS - 1));

  // near-field state for the next term
  logic [14:0] diff;
  logic [14:0] diff_growth;

  always_ff @(posedge issue_gclk) begin
    if (first) begin
      quad <= quad_start + {diff_start, 3'b000};
      diff <= diff_start + near[14:0];
    end else begin
      quad <= quad + {diff, 3'b000};
      diff <= diff + diff_growth;
    end
  end

  always_ff @(posedge growth_gclk) begin
    diff_growth <= near[14:0];
  end

  // samples and term flags, beside the phase and then beside the table outputs
  logic                      trig_gclk;
  logic signed [IN_BITS-1:0] phase_x_i;
  logic signed [IN_BITS-1:0] phase_x_q;
  logic                      phase_first;
  logic                      phase_last;

  always_ff @(posedge issue_gclk) begin
    phase_x_i <= x_i;
    phase_x_q <= x_q;
    phase_first <= first;
    phase_last <= term == TERM_BITS'(TERMS - 1);
  end

  dorado_cg u_trig_cg (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_mode),
    .gclk        (trig_gclk)
  );

  always_ff @(posedge trig_gclk) begin
    trig_x_i <= phase_x_i;
    trig_x_q <= phase_x_q;
    trig_first <= phase_first;
    trig_last <= phase_last;
  end

endmodule
