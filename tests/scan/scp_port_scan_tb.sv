// Partition scan shift

`timescale 1ns/1ps

module scp_port_scan_tb;

  localparam int CHAINS = 4;
  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_LENGTH = 100000;

  logic               core_clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  int  length [CHAINS];
  int  invert [CHAINS];
  int  longest = 0;
  int  errors = 0;
  int  compared [CHAINS];
  bit  pattern [CHAINS][$];

  // Every functional input is held; only core_clk, scan_in and scan_out move
  scp_port dut (
    .core_clk         (core_clk),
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
      $display("scan: chain %0d expects %0d registers, %s", c, length[c], invert[c] ? "inverting" : "not inverting");
    end
    total = longest + EXTRA_CYCLES;
    $display("scan: shifting %0d cycles with test_mode and scan_en at 1", total);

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
      core_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      core_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        source = t - length[c] + 1;
        if (source >= 0) begin
          expected = pattern[c][source] ^ 1'(invert[c]);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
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

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d bits compared", c, compared[c]);
    end
    if (errors == 0) begin
      $display("scan: scp_port PASS, every chain shifts its pattern through");
    end else begin
      $error("scan: scp_port FAIL, %0d bits differ", errors);
    end
    $finish;
  end

endmodule
