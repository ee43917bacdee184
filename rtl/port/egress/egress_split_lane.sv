// Egress split lane

module egress_split_lane (
  input  logic         clk,
  input  logic         load,
  input  logic [511:0] payload,
  input  logic [5:0]   offset,
  output logic [127:0] run_data
);

  logic [255:0] window;
  logic [3:0]   fine;
  logic [1023:0] doubled;

  assign doubled = {payload, payload};

  // Select the 32-byte window that holds the run
  always_ff @(posedge clk) begin
    if (load) begin
      window <= doubled[128 * offset[5:4] +: 256];
      fine <= offset[3:0];
    end
  end

  // Align the run to byte 0
  assign run_data = window[8 * fine +: 128];

endmodule
