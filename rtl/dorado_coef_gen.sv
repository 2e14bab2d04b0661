module dorado_coef_gen
  import dorado_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_mode,
  input  logic                  issue,
  input  logic                  first,
  input  logic [15:0]           steer,
  input  logic [17:0]           quad_start,
  input  logic [17:0]           quad,
  output logic [PHASE_BITS-1:6] phase
);

  logic gclk;
  logic step_gclk;

  dorado_cg u_cg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  dorado_cg u_step_cg (
    .clk         (clk),
    .enable      (issue && first),
    .test_enable (scan_mode),
    .gclk        (step_gclk)
  );

  // table bits of this term's phase, and the steering state for the next term;
  // the near-field term quad is the pass's shared copy
  logic [15:0] steer_sum;
  logic [15:0] steer_step;

  always_ff @(posedge gclk) begin
    if (first) begin
      phase <= quad_start[17:8];
      steer_sum <= steer;
    end else begin
      phase <= 10'((steer_sum + quad[17:2]) >> 6);
      steer_sum <= steer_sum + steer_step;
    end
  end

  always_ff @(posedge step_gclk) begin
    steer_step <= steer;
  end

endmodule
