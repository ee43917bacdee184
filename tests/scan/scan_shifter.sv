// Scan chain shifter

`timescale 1ns/1ps

module scan_shifter #(
  parameter int    CHAINS = 4,
  parameter string LEVEL = "scp_port"
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_LENGTH = 100000;

  int  length [CHAINS];
  int  invert [CHAINS];
  int  longest = 0;
  int  errors = 0;
  int  compared [CHAINS];
  int  missed [CHAINS];
  bit  pattern [CHAINS][$];

  initial begin
    clk = 1'b0;
    scan_in = '0;
  end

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
    $display("scan: shifting %0d cycles of the scan clock with test_mode and scan_en at 1", total);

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
      clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk = 1'b0;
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
      $display("scan: %s PASS, every chain shifts its pattern through", LEVEL);
    end else begin
      $error("scan: %s FAIL, %0d bits differ", LEVEL, errors);
    end
    $finish;
  end

endmodule
