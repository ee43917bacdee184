// Top-level scan shift

`timescale 1ns/1ps

module scp_top_scan_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_LENGTH = 100000;

  logic               scan_clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  int  length [CHAINS];
  int  invert [CHAINS];
  int  longest = 0;
  int  errors = 0;
  int  compared [CHAINS];
  int  missed [CHAINS];
  bit  pattern [CHAINS][$];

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

  initial begin
    int chains;
    int unsigned state [CHAINS];
    int total;
    int source;
    logic expected;

    // Read each chain's length and inversion from the netlist trace
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: +chains=%0d expected", CHAINS);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "scan: no valid +length%0d", c);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $fatal(1, "scan: no +invert%0d", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      state[c] = 32'h9e3779b9 * (c + 1);
      compared[c] = 0;
      missed[c] = 0;
      $display("scan: chain %0d expects %0d registers, %s", c, length[c], invert[c] ? "inverting" : "not inverting");
    end
    total = longest + EXTRA_CYCLES;
    $display("scan: shifting %0d cycles of scan_clk with test_mode and scan_en at 1", total);

    // Drive bit t before rising edge t, and compare after it
    // After edge t a chain of n registers shows bit t - n + 1 at scan_out.
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[c].push_back(state[c][0]);
        scan_in[c] = pattern[c][t];
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        source = t - length[c] + 1;
        if (source >= 0) begin
          expected = pattern[c][source] ^ 1'(invert[c]);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
            missed[c]++;
            if (errors <= 20) begin
              $error("scan: chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)",
                     c, t, scan_out[c], expected, source);
            end
          end
        end
      end
      if (t % 1000 == 999) begin
        $display("scan: %0d cycles shifted", t + 1);
      end
    end

    // Report each chain, then the verdict
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d registers, %0d bits compared, %0d missed: %s",
               c, length[c], compared[c], missed[c], (missed[c] == 0 && compared[c] > 0) ? "PASS" : "FAIL");
    end
    if (errors == 0) begin
      $display("scan: scp_top PASS, every chain shifts its pattern through");
    end else begin
      $error("scan: scp_top FAIL, %0d bits differ", errors);
    end
    $finish;
  end

endmodule
