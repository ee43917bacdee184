// Line clock mux side

module line_clock_side (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic request,
  input  logic other_enable,
  output logic enable,
  output logic running,
  output logic gated_clk
);

  logic       side_rst_n;
  logic       reset_scan;
  logic       request_synced;
  logic       other_open;
  logic [1:0] settle;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .rst_n      (side_rst_n),
    .release_n  (),
    .scan_out   (reset_scan)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (side_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Take the other side as open until its enable is seen low
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_other_sync (
    .clk   (clk),
    .rst_n (side_rst_n),
    .d     (other_enable),
    .q     (other_open)
  );

  // Open only once the other gate is seen closed
  // The enable and its settle stages clear on the reset itself, because a
  // side whose clock never runs would otherwise keep its power-up enable
  // and hold the other side and the rate change waiting. They shift through
  // a multiplexer, because the library has no scan flip-flop with a clear.
  always_ff @(posedge clk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      enable <= 1'b0;
      settle <= 2'b00;
    end else if (scan_en) begin
      enable <= reset_scan;
      settle <= {settle[0], enable};
    end else begin
      enable <= request_synced & ~other_open;
      settle <= {settle[0], enable};
    end
  end

  assign scan_out = settle[1];

  // Report running two gated edges after the gate opens and at once when it closes
  assign running = enable & settle[1];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
