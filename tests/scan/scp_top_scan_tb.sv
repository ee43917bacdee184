// Top-level scan shift

`timescale 1ns/1ps

module scp_top_scan_tb;

  localparam int CHAINS = 16;

  logic               scan_clk;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Every functional input is held and core_clk stays low, because test_mode
  // puts scan_clk on the core clock root and on every partition's line_clk.
  // Functional outputs are left open.
  scp_top dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .line_a_clk_0   (1'b0),
    .line_b_clk_0   (1'b0),
    .line_rst_n_0   (1'b1),
    .fr0_in_valid   (1'b0),
    .fr0_in_trib    (5'd0),
    .fr0_in_count   (6'd0),
    .fr0_in_data    (256'd0),
    .fr0_out_ready  (1'b0),
    .rate_ack_0     (1'b0),
    .line_a_clk_1   (1'b0),
    .line_b_clk_1   (1'b0),
    .line_rst_n_1   (1'b1),
    .fr1_in_valid   (1'b0),
    .fr1_in_trib    (5'd0),
    .fr1_in_count   (6'd0),
    .fr1_in_data    (256'd0),
    .fr1_out_ready  (1'b0),
    .rate_ack_1     (1'b0),
    .line_a_clk_2   (1'b0),
    .line_b_clk_2   (1'b0),
    .line_rst_n_2   (1'b1),
    .fr2_in_valid   (1'b0),
    .fr2_in_trib    (5'd0),
    .fr2_in_count   (6'd0),
    .fr2_in_data    (256'd0),
    .fr2_out_ready  (1'b0),
    .rate_ack_2     (1'b0),
    .line_a_clk_3   (1'b0),
    .line_b_clk_3   (1'b0),
    .line_rst_n_3   (1'b1),
    .fr3_in_valid   (1'b0),
    .fr3_in_trib    (5'd0),
    .fr3_in_count   (6'd0),
    .fr3_in_data    (256'd0),
    .fr3_out_ready  (1'b0),
    .rate_ack_3     (1'b0),
    .line_a_clk_4   (1'b0),
    .line_b_clk_4   (1'b0),
    .line_rst_n_4   (1'b1),
    .fr4_in_valid   (1'b0),
    .fr4_in_trib    (5'd0),
    .fr4_in_count   (6'd0),
    .fr4_in_data    (256'd0),
    .fr4_out_ready  (1'b0),
    .rate_ack_4     (1'b0),
    .line_a_clk_5   (1'b0),
    .line_b_clk_5   (1'b0),
    .line_rst_n_5   (1'b1),
    .fr5_in_valid   (1'b0),
    .fr5_in_trib    (5'd0),
    .fr5_in_count   (6'd0),
    .fr5_in_data    (256'd0),
    .fr5_out_ready  (1'b0),
    .rate_ack_5     (1'b0),
    .line_a_clk_6   (1'b0),
    .line_b_clk_6   (1'b0),
    .line_rst_n_6   (1'b1),
    .fr6_in_valid   (1'b0),
    .fr6_in_trib    (5'd0),
    .fr6_in_count   (6'd0),
    .fr6_in_data    (256'd0),
    .fr6_out_ready  (1'b0),
    .rate_ack_6     (1'b0),
    .line_a_clk_7   (1'b0),
    .line_b_clk_7   (1'b0),
    .line_rst_n_7   (1'b1),
    .fr7_in_valid   (1'b0),
    .fr7_in_trib    (5'd0),
    .fr7_in_count   (6'd0),
    .fr7_in_data    (256'd0),
    .fr7_out_ready  (1'b0),
    .rate_ack_7     (1'b0),
    .fab0_out_ready (1'b0),
    .fab0_in_valid  (1'b0),
    .fab0_in_data   (576'd0),
    .fab1_out_ready (1'b0),
    .fab1_in_valid  (1'b0),
    .fab1_in_data   (576'd0),
    .fab2_out_ready (1'b0),
    .fab2_in_valid  (1'b0),
    .fab2_in_data   (576'd0),
    .fab3_out_ready (1'b0),
    .fab3_in_valid  (1'b0),
    .fab3_in_data   (576'd0),
    .stat_addr      (5'd0),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift a pattern through every chain
  scan_shifter #(
    .CHAINS (CHAINS),
    .LEVEL  ("scp_top")
  ) u_shifter (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
