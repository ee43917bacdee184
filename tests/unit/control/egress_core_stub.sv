// Egress core stand-in for the control unit tests

module egress_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         flush,
  input  logic         discard,
  input  logic         stop,
  input  logic         cell_in_valid,
  input  logic         cell_in_last,
  input  logic [287:0] cell_in_data,
  output logic         cell_in_ready,
  output logic [1:0]   egf_wen,
  output logic [13:0]  egf_waddr,
  output logic [255:0] egf_wdata,
  output logic [1:0]   egf_ren,
  output logic [13:0]  egf_raddr,
  input  logic [255:0] egf_rdata,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [4:0]   out_trib,
  output logic [5:0]   out_count,
  output logic [255:0] out_data,
  output logic         cell_drop,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  logic [266:0] queue [4];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic         take;
  logic         give;

  // Queue whole cells as chunks
  assign cell_in_ready = release_n & ((tail - head) != 3'd4);
  assign take = cell_in_valid & cell_in_ready & ~discard;
  assign out_valid = (tail != head) & ~stop;
  assign give = out_valid & out_ready;
  assign {out_trib, out_count, out_data} = queue[head[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= 3'd0;
      tail <= 3'd0;
      cell_drop <= 1'b0;
    end else begin
      head <= head + {2'd0, give};
      tail <= tail + {2'd0, take};
      cell_drop <= cell_in_valid & cell_in_ready & discard;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue[tail[1:0]] <= cell_in_data[266:0];
    end
  end

  assign egf_wen = '0;
  assign egf_waddr = '0;
  assign egf_wdata = '0;
  assign egf_ren = '0;
  assign egf_raddr = '0;

  // Pass the scan segment through
  assign scan_out = scan_in;

endmodule
