// Line clock mux unit test

`timescale 1ps / 1fs

module clock_mux_tb;

  localparam real CORE_HALF = 370.35;
  localparam real MIN_PHASE = 588.0;

  logic core_clk = 1'b0;
  logic line_a_clk = 1'b0;
  logic line_b_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic line_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic select_a = 1'b0;
  logic select_b = 1'b0;
  logic line_clk;
  logic gate_a_open;
  logic gate_b_open;
  logic running;
  logic mux_scan;
  logic reset_scan;
  logic core_reset_n;
  logic core_release_n;
  logic line_reset_core_n;
  logic line_reset_n;
  logic line_release_n;

  real  half_a;
  real  half_b;
  real  last_edge;
  real  phase;
  real  shortest;
  int   errors;
  int   switches;
  int   edges_since_open;
  int   seed;
  bit   break_coupling;
  bit   monitor_on = 1'b0;

  line_clock_mux dut (
    .core_clk     (core_clk),
    .line_a_clk   (line_a_clk),
    .line_b_clk   (line_b_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (1'b0),
    .scan_out     (mux_scan),
    .select_a     (select_a),
    .select_b     (select_b),
    .line_clk     (line_clk),
    .gate_a_open  (gate_a_open),
    .gate_b_open  (gate_b_open),
    .running      (running)
  );

  port_reset u_port_reset (
    .core_clk           (core_clk),
    .line_clk           (line_clk),
    .core_rst_n         (core_rst_n),
    .line_rst_n         (line_rst_n),
    .line_clock_running (running),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (mux_scan),
    .scan_out           (reset_scan),
    .core_reset_n       (core_reset_n),
    .core_release_n     (core_release_n),
    .line_reset_core_n  (line_reset_core_n),
    .line_reset_n       (line_reset_n),
    .line_release_n     (line_release_n)
  );

  // Clocks with random start phases
  // Assert the resets just after time 0 so that every asynchronous input sees an edge
  initial begin
    #1;
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    half_a = 588.25 + real'($urandom_range(0, 20)) / 100.0;
    half_b = 1176.5 + real'($urandom_range(0, 40)) / 100.0;
    $display("clock_mux_tb: seed %0d, line_a half period %0.2f ps, line_b half period %0.2f ps", seed, half_a, half_b);
  end

  initial begin
    #(real'($urandom_range(0, 740)));
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 1176)) + 0.5);
    forever begin
      #(half_a) line_a_clk = ~line_a_clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 2352)) + 0.25);
    forever begin
      #(half_b) line_b_clk = ~line_b_clk;
    end
  end

  // Measure every phase of line_clk
  initial begin
    last_edge = 0.0;
    shortest = 1.0e9;
    errors = 0;
  end

  always @(line_clk) begin
    phase = $realtime - last_edge;
    if ((last_edge > 0.0) && !test_mode && monitor_on) begin
      if (phase < shortest) begin
        shortest = phase;
      end
      if (phase < MIN_PHASE) begin
        errors++;
        $display("ERROR %0.1f ps: line_clk phase of %0.2f ps", $realtime / 1.0, phase);
      end
    end
    last_edge = $realtime;
  end

  // Power-up state is random until the first core reset has acted
  always @(posedge core_reset_n) begin
    monitor_on = 1'b1;
  end

  // Check the line reset against the gates
  always @(posedge line_clk) begin
    if (!dut.enable_a & !dut.enable_b) begin
      edges_since_open = 0;
    end else begin
      edges_since_open++;
    end
    if (line_reset_n && edges_since_open < 3) begin
      errors++;
      $display("ERROR %0.1f ps: line reset released %0d line_clk edges after the gate opened", $realtime / 1.0, edges_since_open);
    end
  end

  always @(posedge core_clk) begin
    if (monitor_on && dut.enable_a && dut.enable_b) begin
      errors++;
      $display("ERROR %0.1f ps: both gate enables high", $realtime);
    end
    if (!running && line_reset_n && !test_mode) begin
      errors++;
      $display("ERROR %0.1f ps: line domain out of reset with no gate running", $realtime);
    end
  end

  // Wait for a gate status in the core domain
  task automatic wait_status(input logic want_a, input logic want_b);
    int cycles;
    cycles = 0;
    while ((gate_a_open !== want_a) || (gate_b_open !== want_b)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200) begin
        errors++;
        $display("ERROR %0.1f ps: gates did not reach a=%0b b=%0b", $realtime / 1.0, want_a, want_b);
        return;
      end
    end
  endtask

  // Check that line_clk follows the selected clock
  task automatic check_period(input logic side_a);
    real start;
    real period;
    real expected;
    repeat (4) @(posedge line_clk);
    start = $realtime;
    @(posedge line_clk);
    period = $realtime - start;
    expected = side_a ? 2.0 * half_a : 2.0 * half_b;
    if ((period < expected - 0.01) || (period > expected + 0.01)) begin
      errors++;
      $display("ERROR %0.1f ps: line_clk period %0.2f ps, expected %0.2f ps", $realtime / 1.0, period, expected);
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_coupling = 1'b1;
    end
    if (break_coupling) begin
      $display("clock_mux_tb: the cross-coupling of the gates is cut");
      force dut.u_side_a.other_open = 1'b0;
      force dut.u_side_b.other_open = 1'b0;
    end
    switches = 0;
    line_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(real'($urandom_range(0, 700)));
    core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    wait_status(1'b0, 1'b0);
    $display("clock_mux_tb: out of reset, both gates closed");

    // Switch through both-closed and directly, at random times
    for (int i = 0; i < 120; i++) begin
      logic to_a;
      logic direct;
      to_a = ~select_a;
      direct = ($urandom_range(0, 2) == 0) && (select_a | select_b);
      @(posedge core_clk);
      if (!direct) begin
        select_a <= 1'b0;
        select_b <= 1'b0;
        wait_status(1'b0, 1'b0);
        repeat ($urandom_range(0, 5)) @(posedge core_clk);
      end
      select_a <= to_a;
      select_b <= ~to_a;
      wait_status(to_a, ~to_a);
      check_period(to_a);
      switches++;
      repeat ($urandom_range(0, 30)) @(posedge core_clk);
      if ($urandom_range(0, 15) == 0) begin
        #(real'($urandom_range(0, 740)));
        line_rst_n = 1'b0;
        #(real'($urandom_range(100, 5000)));
        line_rst_n = 1'b1;
      end
      if ($urandom_range(0, 19) == 0) begin
        #(real'($urandom_range(0, 740)));
        core_rst_n = 1'b0;
        select_a <= 1'b0;
        select_b <= 1'b0;
        #(real'($urandom_range(100, 5000)));
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        wait_status(1'b0, 1'b0);
      end
      if (i % 20 == 19) begin
        $display("clock_mux_tb: %0d switches, shortest line_clk phase %0.2f ps, %0d errors", switches, shortest, errors);
      end
    end

    // Test mode puts core_clk on line_clk
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    if (!line_reset_n) begin
      errors++;
      $display("ERROR %0.1f ps: line reset active in test mode", $realtime);
    end

    if (errors == 0) begin
      $display("clock_mux_tb: %0d switches, shortest phase %0.2f ps", switches, shortest);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("clock_mux_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $error("clock_mux_tb watchdog");
    $finish;
  end

endmodule
