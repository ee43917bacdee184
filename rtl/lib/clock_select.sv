// Test clock select

module clock_select (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_SL u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  // Keep the mux a kit cell so that constraints can name its output pin
  AO22x2_ASAP7_75t_SL u_clock_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
