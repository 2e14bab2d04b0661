// Finds the running window of the workload run for the power figure: from the
// first output beat that the detector accepts to the last input beat that the
// block accepts. It wraps the bench unchanged and samples the handshakes at the
// rising edge that takes them, as the bench's own drivers do.
module power_window_probe;

  dorado_tb u_tb ();

  realtime first_out_ns = -1.0;
  realtime last_out_ns = -1.0;
  realtime first_in_ns = -1.0;
  realtime last_in_ns = -1.0;
  longint  outputs = 0;
  longint  inputs = 0;
  longint  first_out_cycle = -1;
  longint  last_in_cycle = -1;

  always @(posedge u_tb.clk) begin
    if (u_tb.dut.det_valid === 1'b1 && u_tb.dut.det_ready === 1'b1) begin
      outputs++;
      last_out_ns = $realtime / 1ns;
      if (first_out_ns < 0.0) begin
        first_out_ns = last_out_ns;
        first_out_cycle = u_tb.cycle;
      end
    end
    if (u_tb.dut.chan_valid === 1'b1 && u_tb.dut.chan_ready === 1'b1) begin
      inputs++;
      last_in_ns = $realtime / 1ns;
      last_in_cycle = u_tb.cycle;
      if (first_in_ns < 0.0)
        first_in_ns = last_in_ns;
    end
  end

  final begin
    $display("WINDOW inputs %0d first_in_ns %0.3f last_in_ns %0.3f last_in_cycle %0d",
             inputs, first_in_ns, last_in_ns, last_in_cycle);
    $display("WINDOW outputs %0d first_out_ns %0.3f first_out_cycle %0d last_out_ns %0.3f",
             outputs, first_out_ns, first_out_cycle, last_out_ns);
    $display("WINDOW end_ns %0.3f", $realtime / 1ns);
  end

endmodule
