// Ingress core stand-in for the control unit tests

module ingress_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [4:0]   in_trib,
  input  logic [5:0]   in_count,
  input  logic [255:0] in_data,
  input  logic [31:0]  map_valid,
  input  logic [95:0]  map_dest,
  input  logic [159:0] map_etrib,
  input  logic [255:0] dest_members,
  input  logic [31:0]  trib_hold,
  output logic [31:0]  trib_staged,
  output logic         chunk_drop,
  output logic         stg_wen,
  output logic [6:0]   stg_waddr,
  output logic [255:0] stg_wdata,
  output logic         stg_ren,
  output logic [6:0]   stg_raddr,
  input  logic [255:0] stg_rdata,
  output logic         cell_out_valid,
  output logic         cell_out_last,
  output logic [287:0] cell_out_data,
  input  logic         cell_out_ready,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // Take one chunk at a time and pass it on as a one-beat cell
  assign in_ready = ~cell_out_valid & ~flush & ~trib_hold[in_trib];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cell_out_valid <= 1'b0;
    end else if (in_valid & in_ready) begin
      cell_out_valid <= 1'b1;
    end else if (cell_out_ready) begin
      cell_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_ready) begin
      cell_out_data <= {12'd0, map_valid[in_trib], map_etrib[5*in_trib +: 5], map_dest[3*in_trib +: 3], in_trib, in_count, in_data};
    end
  end

  always_comb begin
    trib_staged = '0;
    if (cell_out_valid) begin
      trib_staged[cell_out_data[266:262]] = 1'b1;
    end
  end

  assign cell_out_last = 1'b1;
  assign chunk_drop = 1'b0;
  assign stg_wen = 1'b0;
  assign stg_waddr = '0;
  assign stg_wdata = '0;
  assign stg_ren = 1'b0;
  assign stg_raddr = '0;

  // Pass the scan segment through
  assign scan_out = scan_in;

endmodule
