// Clocked reset synchronizer

module clocked_reset_sync (
  input  logic clk,
  input  logic domain_rst_n,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_n,
  output logic release_n,
  output logic scan_out
);

  logic first_d;
  logic first_qn;
  logic second_d;
  logic second_qn;

  // Scan mux on the first stage
  assign first_d = scan_en ? scan_in : ~reset_in_n;

  // Sample the reset input as data, so that it asserts and releases on edges
  // The stages are the same cells as those of reset_sync with their clear and
  // preset tied off, so that they stay on the RTL scan segment and are not
  // swapped for scan flip-flops.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (first_d),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // Second stage holds the domain's own reset
  assign second_d = first_qn & domain_rst_n;

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (second_d),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // Outputs are inactive in test mode
  assign rst_n = ~second_qn | test_mode;
  assign release_n = ~second_qn | test_mode;
  assign scan_out = second_qn;

endmodule
