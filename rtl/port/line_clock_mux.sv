// Line clock mux

module line_clock_mux (
  input  logic core_clk,
  input  logic line_a_clk,
  input  logic line_b_clk,
  input  logic core_rst_n,
  input  logic core_reset_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic select_a,
  input  logic select_b,
  output logic line_clk,
  output logic gate_a_open,
  output logic gate_b_open,
  output logic running
);

  logic line_a_net;
  logic line_b_net;
  logic enable_a;
  logic enable_b;
  logic running_a;
  logic running_b;
  logic gated_a;
  logic gated_b;
  logic side_a_scan;

  // Put core_clk on both line nets in test mode
  clock_select u_line_a_select (
    .clk       (line_a_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (line_a_net)
  );

  clock_select u_line_b_select (
    .clk       (line_b_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (line_b_net)
  );

  line_clock_side u_side_a (
    .clk          (line_a_net),
    .reset_in_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (side_a_scan),
    .request      (select_a),
    .other_enable (enable_b),
    .enable       (enable_a),
    .running      (running_a),
    .gated_clk    (gated_a)
  );

  line_clock_side u_side_b (
    .clk          (line_b_net),
    .reset_in_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (side_a_scan),
    .scan_out     (scan_out),
    .request      (select_b),
    .other_enable (enable_a),
    .enable       (enable_b),
    .running      (running_b),
    .gated_clk    (gated_b)
  );

  clock_or u_line_clock_or (
    .clk_a   (gated_a),
    .clk_b   (gated_b),
    .clk_out (line_clk)
  );

  assign running = running_a | running_b;

  // Report the gate states to the core domain
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_gate_a_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (enable_a),
    .q     (gate_a_open)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_gate_b_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (enable_b),
    .q     (gate_b_open)
  );

endmodule
