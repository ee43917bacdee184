// Merge lane byte rotator

module ingress_lane (
  input  logic         clk,
  input  logic         load,
  input  logic [127:0] run_bytes,
  input  logic [4:0]   length,
  input  logic [5:0]   offset,
  output logic [511:0] placed
);

  logic [127:0] masked;
  logic [247:0] shifted;
  logic [247:0] fine;
  logic [1:0]   coarse;

  // Clear the bytes beyond the run
  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign masked[8*i +: 8] = (5'(i) < length) ? run_bytes[8*i +: 8] : 8'd0;
  end

  // First stage: move by the offset within a block of 16 bytes
  assign shifted = 248'(masked) << {offset[3:0], 3'b000};

  always_ff @(posedge clk) begin
    if (load) begin
      fine <= shifted;
      coarse <= offset[5:4];
    end
  end

  // Second stage: move by whole blocks into the cell
  assign placed = 512'(fine) << {coarse, 7'b0000000};

endmodule
