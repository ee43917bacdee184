// Port reset synchronizers

module port_reset (
  input  logic core_clk,
  input  logic line_clk,
  input  logic core_rst_n,
  input  logic line_rst_n,
  input  logic line_clock_running,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  output logic core_reset_n,
  output logic core_release_n,
  output logic line_reset_core_n,
  output logic line_reset_n,
  output logic line_release_n
);

  logic core_scan;
  logic line_core_scan;
  logic line_reset_in_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .rst_n      (core_reset_n),
    .release_n  (core_release_n),
    .scan_out   (core_scan)
  );

  // Line reset as the core domain sees it
  // It asserts on core_clk edges too, because core_clk runs through a line
  // reset and every core flip-flop that flushes on it must act in one cycle.
  clocked_reset_sync u_line_reset_core_sync (
    .clk          (core_clk),
    .domain_rst_n (core_reset_n),
    .reset_in_n   (line_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (core_scan),
    .rst_n        (line_reset_core_n),
    .release_n    (),
    .scan_out     (line_core_scan)
  );

  // Hold the line domain in reset while no gate of the mux has settled open
  assign line_reset_in_n = core_rst_n & line_rst_n & line_clock_running;

  // Last synchronizer of the reset scan segment
  reset_sync u_line_reset_sync (
    .clk        (line_clk),
    .reset_in_n (line_reset_in_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (line_core_scan),
    .rst_n      (line_reset_n),
    .release_n  (line_release_n),
    .scan_out   (scan_out)
  );

endmodule
