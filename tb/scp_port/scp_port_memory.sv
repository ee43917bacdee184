// Synchronous-read memory model

`timescale 1ns/1ps

module scp_port_memory #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             check,
  input  logic             wen,
  input  logic [6:0]       waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             ren,
  input  logic [6:0]       raddr,
  output logic [WIDTH-1:0] rdata,
  output int               conflicts,
  output int               reads,
  output int               writes
);

  logic [WIDTH-1:0] rows [128];

  initial begin
    conflicts = 0;
    reads = 0;
    writes = 0;
  end

  // Read before write, and let the data change a little after the edge so
  // that a clock gated inside the partition never sees it early
  always @(posedge clk) begin
    logic [WIDTH-1:0] word;
    if (ren === 1'b1) begin
      word = rows[raddr];
      rdata <= #0.05 word;
      reads++;
    end
    // Count conflicts only once reset has acted
    if (check && ren === 1'b1 && wen === 1'b1 && raddr == waddr) begin
      conflicts++;
      if (conflicts <= 3) begin
        $display("%0.3f ns: %m reads and writes row %0d at one edge", $realtime, raddr);
      end
    end
    if (wen === 1'b1) begin
      rows[waddr] = wdata;
      writes++;
    end
  end

endmodule
