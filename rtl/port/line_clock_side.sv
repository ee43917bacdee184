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
    .scan_out   (scan_out)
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
  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      enable <= 1'b0;
      settle <= 2'b00;
    end else begin
      enable <= request_synced & ~other_open;
      settle <= {settle[0], enable};
    end
  end

  // Report running two gated edges after the gate opens and at once when it closes
  assign running = enable & settle[1];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
