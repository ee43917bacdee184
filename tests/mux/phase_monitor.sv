// Clock phase monitor
module phase_monitor (
  input logic clk,
  input logic select,
  input logic enable
);

  real last_edge;
  logic last_value;
  real shortest;
  int phases [2];
  int unknown;

  initial begin
    last_edge = 0.0;
    last_value = 1'bx;
    shortest = 1.0e9;
    phases[0] = 0;
    phases[1] = 0;
    unknown = 0;
  end

  // Time every high and low phase between two known levels
  always @(clk) begin
    if (enable) begin
      if (clk !== 1'b0 && clk !== 1'b1) begin
        unknown++;
      end else if (last_value === ~clk) begin
        if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
        phases[select === 1'b1]++;
      end
    end
    last_value = clk;
    last_edge = $realtime;
  end

endmodule
