// Partition scan shift

`timescale 1ns/1ps

module scp_port_scan_tb;

  localparam int CHAINS = 4;

  logic               scan_clk;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Every functional input is held; only the scan clock on core_clk, scan_in
  // and scan_out move
  scp_port dut (
    .core_clk         (scan_clk),
    .line_a_clk       (1'b0),
    .line_b_clk       (1'b0),
    .core_rst_n       (1'b1),
    .line_rst_n       (1'b1),
    .fr_in_valid      (1'b0),
    .fr_in_ready      (),
    .fr_in_trib       (5'd0),
    .fr_in_count      (6'd0),
    .fr_in_data       (256'd0),
    .fr_out_valid     (),
    .fr_out_ready     (1'b0),
    .fr_out_trib      (),
    .fr_out_count     (),
    .fr_out_data      (),
    .rate_sel         (),
    .rate_ack         (1'b0),
    .stg_wen          (),
    .stg_waddr        (),
    .stg_wdata        (),
    .stg_ren          (),
    .stg_raddr        (),
    .stg_rdata        (256'd0),
    .egf_wen          (),
    .egf_waddr        (),
    .egf_wdata        (),
    .egf_ren          (),
    .egf_raddr        (),
    .egf_rdata        (256'd0),
    .cell_out_valid   (),
    .cell_out_last    (),
    .cell_out_data    (),
    .cell_out_ready   (1'b0),
    .cell_in_valid    (1'b0),
    .cell_in_last     (1'b0),
    .cell_in_data     (288'd0),
    .cell_in_ready    (),
    .cfg_valid        (1'b0),
    .cfg_addr         (6'd0),
    .cfg_data         (9'd0),
    .cfg_ready        (),
    .stat_chunk_drops (),
    .stat_cell_drops  (),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Shift a pattern through every chain
  scan_shifter #(
    .CHAINS (CHAINS),
    .LEVEL  ("scp_port")
  ) u_shifter (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
