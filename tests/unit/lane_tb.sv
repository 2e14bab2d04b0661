module lane_tb;
  import dorado_pkg::*;

  parameter int IN_BITS = 12;
  parameter int TERMS = 16;
  parameter int PRODUCT_BITS = 26;
  parameter int ACC_BITS = 30;
  parameter int BEAMS = 2000;

  localparam real PI = 3.14159265358979323846;
  localparam longint CENTRE_OFFSET = longint'(TERMS) - 1;
  localparam longint LATENCY = longint'(LANE_LATENCY);

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      issue = 1'b0;
  logic                      first = 1'b0;
  logic [15:0]               steer = '0;
  logic [15:0]               near = '0;
  logic signed [IN_BITS-1:0] x_i = '0;
  logic signed [IN_BITS-1:0] x_q = '0;
  logic                      acc_valid;
  logic [ACC_BITS-1:0]       acc_i;
  logic [ACC_BITS-1:0]       acc_q;

  // the lane with its pass's shared feed, as in dorado_az and dorado_el
  logic [17:0]               quad_start;
  logic [17:0]               quad;
  logic signed [IN_BITS-1:0] trig_x_i;
  logic signed [IN_BITS-1:0] trig_x_q;
  logic                      trig_first;
  logic                      trig_last;

  dorado_lane_feed #(
    .IN_BITS (IN_BITS),
    .TERMS   (TERMS)
  ) feed (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .issue      (issue),
    .first      (first),
    .near       (near),
    .x_i        (x_i),
    .x_q        (x_q),
    .quad_start (quad_start),
    .quad       (quad),
    .trig_x_i   (trig_x_i),
    .trig_x_q   (trig_x_q),
    .trig_first (trig_first),
    .trig_last  (trig_last)
  );

  dorado_lane #(
    .IN_BITS      (IN_BITS),
    .PRODUCT_BITS (PRODUCT_BITS),
    .ACC_BITS     (ACC_BITS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .issue      (issue),
    .first      (first),
    .steer      (steer),
    .quad_start (quad_start),
    .quad       (quad),
    .trig_x_i   (trig_x_i),
    .trig_x_q   (trig_x_q),
    .trig_first (trig_first),
    .trig_last  (trig_last),
    .acc_valid  (acc_valid),
    .acc_i      (acc_i),
    .acc_q      (acc_q)
  );

  always #5 clk = ~clk;

  // reference arithmetic, straight from the formulas
  longint quarter_wave [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      quarter_wave[i] = longint'($floor(8191.0 * $sin(2.0 * PI * (real'(i) + 0.5) / 1024.0) + 0.5));
    end
  end

  function automatic int coefficient_phase(int term, int steer_value, int near_value);
    longint centre;
    longint near_part;
    centre = 2 * longint'(term) - CENTRE_OFFSET;
    near_part = (longint'(near_value) * centre * centre) % 262144;
    return int'((longint'(term) * steer_value + (near_part >> 2)) % 65536);
  endfunction

  function automatic void sine_cosine(int phase, output longint sine, output longint cosine);
    int quadrant;
    int index;
    quadrant = (phase >> 14) & 3;
    index = (phase >> 6) & 255;
    case (quadrant)
      0: begin sine = quarter_wave[index]; cosine = quarter_wave[255 - index]; end
      1: begin sine = quarter_wave[255 - index]; cosine = -quarter_wave[index]; end
      2: begin sine = -quarter_wave[index]; cosine = -quarter_wave[255 - index]; end
      default: begin sine = -quarter_wave[255 - index]; cosine = quarter_wave[index]; end
    endcase
  endfunction

  // expected sums and the cycle they are due
  longint expected_i [$];
  longint expected_q [$];
  longint expected_cycle [$];
  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown(acc_valid)) begin
      $display("ERROR cycle %0d: acc_valid unknown", cycle);
      errors++;
    end
    if (acc_valid) begin
      if (expected_cycle.size() == 0) begin
        $display("ERROR cycle %0d: acc_valid with no beam due", cycle);
        errors++;
      end else begin
        longint want_i;
        longint want_q;
        longint due;
        want_i = expected_i.pop_front();
        want_q = expected_q.pop_front();
        due = expected_cycle.pop_front();
        if (due != cycle) begin
          $display("ERROR cycle %0d: result due in cycle %0d", cycle, due);
          errors++;
        end
        if (longint'($signed(acc_i)) != want_i || longint'($signed(acc_q)) != want_q) begin
          $display("ERROR cycle %0d: got %0d %0d, expected %0d %0d", cycle, $signed(acc_i), $signed(acc_q), want_i, want_q);
          errors++;
        end
        checked++;
      end
    end
  end

  // stimulus
  function automatic int sample();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return -(1 << (IN_BITS - 1));
    end else if (pick == 1) begin
      return (1 << (IN_BITS - 1)) - 1;
    end
    return int'($urandom) >>> (32 - IN_BITS);
  endfunction

  task automatic run_beam(int gap_percent);
    int     steer_value;
    int     near_value;
    int     sample_i;
    int     sample_q;
    longint sum_i;
    longint sum_q;
    longint sine;
    longint cosine;
    steer_value = $urandom_range(0, 65535);
    near_value = $urandom_range(0, 65535);
    sum_i = 0;
    sum_q = 0;
    for (int term = 0; term < TERMS; term++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        issue = 1'b0;
        first = 1'($urandom);
        steer = 16'($urandom);
        near = 16'($urandom);
        @(negedge clk);
      end
      sample_i = sample();
      sample_q = sample();
      sine_cosine(coefficient_phase(term, steer_value, near_value), sine, cosine);
      sum_i += sample_i * cosine + sample_q * sine;
      sum_q += sample_q * cosine - sample_i * sine;
      issue = 1'b1;
      first = term == 0;
      steer = term == 0 ? 16'(steer_value) : 16'($urandom);
      near = term == 0 ? 16'(near_value) : 16'($urandom);
      x_i = IN_BITS'(sample_i);
      x_q = IN_BITS'(sample_q);
      @(negedge clk);
    end
    issue = 1'b0;
    expected_i.push_back(sum_i);
    expected_q.push_back(sum_q);
    expected_cycle.push_back(cycle + LATENCY - 1);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int beam = 0; beam < BEAMS; beam++) begin
      run_beam(beam < BEAMS / 2 ? 0 : 20);
    end
    repeat (LANE_LATENCY + 4) @(negedge clk);
    if (expected_cycle.size() != 0) begin
      $display("ERROR: %0d beams never finished", expected_cycle.size());
      errors++;
    end
    if (errors != 0 || checked != BEAMS) begin
      $fatal(1, "lane_tb FAIL: %0d errors, %0d of %0d beams checked", errors, checked, BEAMS);
    end
    $display("lane_tb PASS: %0d beams of %0d terms, %0d-bit input", checked, TERMS, IN_BITS);
    $finish;
  end

  initial begin
    #(BEAMS * TERMS * 30 + 10000);
    $fatal(1, "lane_tb FAIL: watchdog");
  end

endmodule
