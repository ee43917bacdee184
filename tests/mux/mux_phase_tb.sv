// Line clock phase test
`timescale 1ns/1ps

module mux_phase_tb;

  scp_top_tb bench ();

  logic enable;
  logic glitch_clk;
  real glitch_ns;
  real shortest;
  bit glitch_run;

  // Probe the mux output inside every partition
  phase_monitor u_phase0 (.clk(bench.dut.u_port0.line_clk), .select(bench.rate_sel[0]), .enable(enable));
  phase_monitor u_phase1 (.clk(bench.dut.u_port1.line_clk), .select(bench.rate_sel[1]), .enable(enable));
  phase_monitor u_phase2 (.clk(bench.dut.u_port2.line_clk), .select(bench.rate_sel[2]), .enable(enable));
  phase_monitor u_phase3 (.clk(bench.dut.u_port3.line_clk), .select(bench.rate_sel[3]), .enable(enable));
  phase_monitor u_phase4 (.clk(bench.dut.u_port4.line_clk), .select(bench.rate_sel[4]), .enable(enable));
  phase_monitor u_phase5 (.clk(bench.dut.u_port5.line_clk), .select(bench.rate_sel[5]), .enable(enable));
  phase_monitor u_phase6 (.clk(bench.dut.u_port6.line_clk), .select(bench.rate_sel[6]), .enable(enable));
  phase_monitor u_phase7 (.clk(bench.dut.u_port7.line_clk), .select(bench.rate_sel[7]), .enable(enable));

  // A clock with one pulse of glitch_ps, which the checker must reject
  phase_monitor u_glitch (.clk(glitch_clk), .select(1'b1), .enable(enable));

  initial begin
    enable = 0;
    glitch_clk = 0;
    glitch_run = $value$plusargs("glitch_ps=%f", glitch_ns);
    glitch_ns = glitch_ns / 1000.0;
    wait (bench.reset_seen);
    enable = 1;
    if (glitch_run) begin
      repeat (20) begin
        #1.0;
        glitch_clk = ~glitch_clk;
      end
      glitch_clk = 1;
      #(glitch_ns);
      glitch_clk = 0;
      #1.0;
      glitch_clk = 1;
    end
  end

  // Report every port, then the verdict of the phase rule
  final begin
    bit pass;
    shortest = u_glitch.shortest;
    pass = bench.error_count == 0;
    if (u_phase0.shortest < shortest) shortest = u_phase0.shortest;
    if (u_phase1.shortest < shortest) shortest = u_phase1.shortest;
    if (u_phase2.shortest < shortest) shortest = u_phase2.shortest;
    if (u_phase3.shortest < shortest) shortest = u_phase3.shortest;
    if (u_phase4.shortest < shortest) shortest = u_phase4.shortest;
    if (u_phase5.shortest < shortest) shortest = u_phase5.shortest;
    if (u_phase6.shortest < shortest) shortest = u_phase6.shortest;
    if (u_phase7.shortest < shortest) shortest = u_phase7.shortest;
    report(0, u_phase0.shortest, u_phase0.phases[0], u_phase0.phases[1], u_phase0.unknown, pass);
    report(1, u_phase1.shortest, u_phase1.phases[0], u_phase1.phases[1], u_phase1.unknown, pass);
    report(2, u_phase2.shortest, u_phase2.phases[0], u_phase2.phases[1], u_phase2.unknown, pass);
    report(3, u_phase3.shortest, u_phase3.phases[0], u_phase3.phases[1], u_phase3.unknown, pass);
    report(4, u_phase4.shortest, u_phase4.phases[0], u_phase4.phases[1], u_phase4.unknown, pass);
    report(5, u_phase5.shortest, u_phase5.phases[0], u_phase5.phases[1], u_phase5.unknown, pass);
    report(6, u_phase6.shortest, u_phase6.phases[0], u_phase6.phases[1], u_phase6.unknown, pass);
    report(7, u_phase7.shortest, u_phase7.phases[0], u_phase7.phases[1], u_phase7.unknown, pass);
    if (glitch_run) begin
      $display("synthetic clock: shortest phase %0d ps", picoseconds(u_glitch.shortest));
      if (picoseconds(u_glitch.shortest) < 588) pass = 0;
    end
    $display("FIGURE shortest_phase_ps %0d", picoseconds(shortest));
    if (pass) $display("MUX PASS");
    else $display("MUX FAIL");
  end

  function automatic void report(int port, real phase, int low_side, int high_side, int unknown, inout bit pass);
    $display("port %0d: shortest line_clk phase %0d ps over %0d phases on line_b and %0d on line_a, %0d unknown levels",
             port, picoseconds(phase), low_side, high_side, unknown);
    if (picoseconds(phase) < 588 || unknown > 0 || low_side < 20 || high_side < 20) pass = 0;
  endfunction

  // Round to whole picoseconds, because the simulator keeps time in ps
  function automatic int picoseconds(real nanoseconds);
    return $rtoi(nanoseconds * 1000.0 + 0.5);
  endfunction

endmodule
