// Top level reset from an unknown state

`timescale 1ns/1ps

module scp_top_reset_tb;

  localparam int PORTS = 8;
  localparam int PLANES = 4;
  localparam real CORE_PERIOD = 0.7407;
  localparam real LINE_A_PERIOD = 1.1765;
  localparam real LINE_B_PERIOD = 2.3529;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam real ASSERT_AT = 0.01;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 8;
  localparam int OPEN_TIMEOUT = 600;
  localparam int RUN_CYCLES = 200;
  localparam int RATE_ADDRESS = 32;

  logic                      core_clk = 1'b0;
  logic                      core_rst_n = 1'bx;
  logic [PORTS-1:0]          line_a_clk = '0;
  logic [PORTS-1:0]          line_b_clk = '0;
  logic [PORTS-1:0]          line_rst_n = 'x;
  logic [PORTS-1:0]          fr_in_valid = '0;
  logic [PORTS-1:0]          fr_in_ready;
  logic [PORTS-1:0][4:0]     fr_in_trib = 'x;
  logic [PORTS-1:0][5:0]     fr_in_count = 'x;
  logic [PORTS-1:0][255:0]   fr_in_data = 'x;
  logic [PORTS-1:0]          fr_out_valid;
  logic [PORTS-1:0]          fr_out_ready = '1;
  logic [PORTS-1:0][4:0]     fr_out_trib;
  logic [PORTS-1:0][5:0]     fr_out_count;
  logic [PORTS-1:0][255:0]   fr_out_data;
  logic [PORTS-1:0]          rate_sel;
  logic [PORTS-1:0]          rate_ack = '0;
  logic [PLANES-1:0]         fab_out_valid;
  logic [PLANES-1:0]         fab_out_ready = '1;
  logic [PLANES-1:0][575:0]  fab_out_data;
  logic [PLANES-1:0]         fab_in_valid = '0;
  logic [PLANES-1:0]         fab_in_ready;
  logic [PLANES-1:0][575:0]  fab_in_data = 'x;
  logic [4:0]                stat_addr = 5'd0;
  logic [15:0]               stat_data;
  logic                      scan_clk = 1'b0;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [15:0]               scan_in = '0;
  logic [15:0]               scan_out;

  // With +idle_unused each port's unused line clock never toggles
  bit idle_unused = 1'b0;

  bit checking = 1'b0;
  int unknown_count = 0;
  int cycle = 0;
  int checked = 0;

  scp_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .line_a_clk_0     (line_a_clk[0]),
    .line_b_clk_0     (line_b_clk[0]),
    .line_rst_n_0     (line_rst_n[0]),
    .fr0_in_valid     (fr_in_valid[0]),
    .fr0_in_ready     (fr_in_ready[0]),
    .fr0_in_trib      (fr_in_trib[0]),
    .fr0_in_count     (fr_in_count[0]),
    .fr0_in_data      (fr_in_data[0]),
    .fr0_out_valid    (fr_out_valid[0]),
    .fr0_out_ready    (fr_out_ready[0]),
    .fr0_out_trib     (fr_out_trib[0]),
    .fr0_out_count    (fr_out_count[0]),
    .fr0_out_data     (fr_out_data[0]),
    .rate_sel_0       (rate_sel[0]),
    .rate_ack_0       (rate_ack[0]),
    .line_a_clk_1     (line_a_clk[1]),
    .line_b_clk_1     (line_b_clk[1]),
    .line_rst_n_1     (line_rst_n[1]),
    .fr1_in_valid     (fr_in_valid[1]),
    .fr1_in_ready     (fr_in_ready[1]),
    .fr1_in_trib      (fr_in_trib[1]),
    .fr1_in_count     (fr_in_count[1]),
    .fr1_in_data      (fr_in_data[1]),
    .fr1_out_valid    (fr_out_valid[1]),
    .fr1_out_ready    (fr_out_ready[1]),
    .fr1_out_trib     (fr_out_trib[1]),
    .fr1_out_count    (fr_out_count[1]),
    .fr1_out_data     (fr_out_data[1]),
    .rate_sel_1       (rate_sel[1]),
    .rate_ack_1       (rate_ack[1]),
    .line_a_clk_2     (line_a_clk[2]),
    .line_b_clk_2     (line_b_clk[2]),
    .line_rst_n_2     (line_rst_n[2]),
    .fr2_in_valid     (fr_in_valid[2]),
    .fr2_in_ready     (fr_in_ready[2]),
    .fr2_in_trib      (fr_in_trib[2]),
    .fr2_in_count     (fr_in_count[2]),
    .fr2_in_data      (fr_in_data[2]),
    .fr2_out_valid    (fr_out_valid[2]),
    .fr2_out_ready    (fr_out_ready[2]),
    .fr2_out_trib     (fr_out_trib[2]),
    .fr2_out_count    (fr_out_count[2]),
    .fr2_out_data     (fr_out_data[2]),
    .rate_sel_2       (rate_sel[2]),
    .rate_ack_2       (rate_ack[2]),
    .line_a_clk_3     (line_a_clk[3]),
    .line_b_clk_3     (line_b_clk[3]),
    .line_rst_n_3     (line_rst_n[3]),
    .fr3_in_valid     (fr_in_valid[3]),
    .fr3_in_ready     (fr_in_ready[3]),
    .fr3_in_trib      (fr_in_trib[3]),
    .fr3_in_count     (fr_in_count[3]),
    .fr3_in_data      (fr_in_data[3]),
    .fr3_out_valid    (fr_out_valid[3]),
    .fr3_out_ready    (fr_out_ready[3]),
    .fr3_out_trib     (fr_out_trib[3]),
    .fr3_out_count    (fr_out_count[3]),
    .fr3_out_data     (fr_out_data[3]),
    .rate_sel_3       (rate_sel[3]),
    .rate_ack_3       (rate_ack[3]),
    .line_a_clk_4     (line_a_clk[4]),
    .line_b_clk_4     (line_b_clk[4]),
    .line_rst_n_4     (line_rst_n[4]),
    .fr4_in_valid     (fr_in_valid[4]),
    .fr4_in_ready     (fr_in_ready[4]),
    .fr4_in_trib      (fr_in_trib[4]),
    .fr4_in_count     (fr_in_count[4]),
    .fr4_in_data      (fr_in_data[4]),
    .fr4_out_valid    (fr_out_valid[4]),
    .fr4_out_ready    (fr_out_ready[4]),
    .fr4_out_trib     (fr_out_trib[4]),
    .fr4_out_count    (fr_out_count[4]),
    .fr4_out_data     (fr_out_data[4]),
    .rate_sel_4       (rate_sel[4]),
    .rate_ack_4       (rate_ack[4]),
    .line_a_clk_5     (line_a_clk[5]),
    .line_b_clk_5     (line_b_clk[5]),
    .line_rst_n_5     (line_rst_n[5]),
    .fr5_in_valid     (fr_in_valid[5]),
    .fr5_in_ready     (fr_in_ready[5]),
    .fr5_in_trib      (fr_in_trib[5]),
    .fr5_in_count     (fr_in_count[5]),
    .fr5_in_data      (fr_in_data[5]),
    .fr5_out_valid    (fr_out_valid[5]),
    .fr5_out_ready    (fr_out_ready[5]),
    .fr5_out_trib     (fr_out_trib[5]),
    .fr5_out_count    (fr_out_count[5]),
    .fr5_out_data     (fr_out_data[5]),
    .rate_sel_5       (rate_sel[5]),
    .rate_ack_5       (rate_ack[5]),
    .line_a_clk_6     (line_a_clk[6]),
    .line_b_clk_6     (line_b_clk[6]),
    .line_rst_n_6     (line_rst_n[6]),
    .fr6_in_valid     (fr_in_valid[6]),
    .fr6_in_ready     (fr_in_ready[6]),
    .fr6_in_trib      (fr_in_trib[6]),
    .fr6_in_count     (fr_in_count[6]),
    .fr6_in_data      (fr_in_data[6]),
    .fr6_out_valid    (fr_out_valid[6]),
    .fr6_out_ready    (fr_out_ready[6]),
    .fr6_out_trib     (fr_out_trib[6]),
    .fr6_out_count    (fr_out_count[6]),
    .fr6_out_data     (fr_out_data[6]),
    .rate_sel_6       (rate_sel[6]),
    .rate_ack_6       (rate_ack[6]),
    .line_a_clk_7     (line_a_clk[7]),
    .line_b_clk_7     (line_b_clk[7]),
    .line_rst_n_7     (line_rst_n[7]),
    .fr7_in_valid     (fr_in_valid[7]),
    .fr7_in_ready     (fr_in_ready[7]),
    .fr7_in_trib      (fr_in_trib[7]),
    .fr7_in_count     (fr_in_count[7]),
    .fr7_in_data      (fr_in_data[7]),
    .fr7_out_valid    (fr_out_valid[7]),
    .fr7_out_ready    (fr_out_ready[7]),
    .fr7_out_trib     (fr_out_trib[7]),
    .fr7_out_count    (fr_out_count[7]),
    .fr7_out_data     (fr_out_data[7]),
    .rate_sel_7       (rate_sel[7]),
    .rate_ack_7       (rate_ack[7]),
    .fab0_out_valid   (fab_out_valid[0]),
    .fab0_out_ready   (fab_out_ready[0]),
    .fab0_out_data    (fab_out_data[0]),
    .fab0_in_valid    (fab_in_valid[0]),
    .fab0_in_ready    (fab_in_ready[0]),
    .fab0_in_data     (fab_in_data[0]),
    .fab1_out_valid   (fab_out_valid[1]),
    .fab1_out_ready   (fab_out_ready[1]),
    .fab1_out_data    (fab_out_data[1]),
    .fab1_in_valid    (fab_in_valid[1]),
    .fab1_in_ready    (fab_in_ready[1]),
    .fab1_in_data     (fab_in_data[1]),
    .fab2_out_valid   (fab_out_valid[2]),
    .fab2_out_ready   (fab_out_ready[2]),
    .fab2_out_data    (fab_out_data[2]),
    .fab2_in_valid    (fab_in_valid[2]),
    .fab2_in_ready    (fab_in_ready[2]),
    .fab2_in_data     (fab_in_data[2]),
    .fab3_out_valid   (fab_out_valid[3]),
    .fab3_out_ready   (fab_out_ready[3]),
    .fab3_out_data    (fab_out_data[3]),
    .fab3_in_valid    (fab_in_valid[3]),
    .fab3_in_ready    (fab_in_ready[3]),
    .fab3_in_data     (fab_in_data[3]),
    .stat_addr        (stat_addr),
    .stat_data        (stat_data),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run every clock from its own phase
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.9;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_line
    initial begin
      #(0.29 + 0.11 * p);
      if (!idle_unused || p % 2 == 0) begin
        forever #(LINE_A_PERIOD / 2.0) line_a_clk[p] = ~line_a_clk[p];
      end
    end

    initial begin
      #(0.53 + 0.23 * p);
      if (!idle_unused || p % 2 == 1) begin
        forever #(LINE_B_PERIOD / 2.0) line_b_clk[p] = ~line_b_clk[p];
      end
    end

    // Copy rate_sel back as the framer does, a few core cycles late
    always @(posedge core_clk) begin
      rate_ack[p] <= #(3.0 * CORE_PERIOD) (rate_sel[p] === 1'b1);
    end
  end

  // Read every status counter in turn
  always @(posedge core_clk) begin
    stat_addr <= #(DRIVE_DELAY) stat_addr + 5'd1;
  end

  // Report every control output that is unknown, once a cycle
  task automatic check(string name, bit unknown, string value);
    if (checking && unknown) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("reset: %s is %s at %0.3f ns, core cycle %0d", name, value, $realtime, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    cycle++;
    checked += checking;
    for (int p = 0; p < PORTS; p++) begin
      check($sformatf("fr%0d_in_ready", p), $isunknown(fr_in_ready[p]), $sformatf("%b", fr_in_ready[p]));
      check($sformatf("fr%0d_out_valid", p), $isunknown(fr_out_valid[p]), $sformatf("%b", fr_out_valid[p]));
      check($sformatf("rate_sel_%0d", p), $isunknown(rate_sel[p]), $sformatf("%b", rate_sel[p]));
    end
    for (int k = 0; k < PLANES; k++) begin
      check($sformatf("fab%0d_out_valid", k), $isunknown(fab_out_valid[k]), $sformatf("%b", fab_out_valid[k]));
      check($sformatf("fab%0d_in_ready", k), $isunknown(fab_in_ready[k]), $sformatf("%b", fab_in_ready[k]));
    end
    check("stat_data", $isunknown(stat_data), $sformatf("%h", stat_data));
    check("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Build a configuration cell for one register write
  function automatic logic [575:0] setting_cell(int port, int address, int value);
    logic [575:0] word;
    word = '0;
    word[3:0] = 4'd1;
    word[9:7] = 3'(port);
    word[64 +: 8] = 8'(address);
    word[80 +: 8] = 8'(value);
    word[88 +: 8] = 8'(value >> 8);
    return word;
  endfunction

  // Offer one cell on a plane and wait until it is taken
  task automatic send_cell(int k, logic [575:0] word);
    int waited;
    fab_in_data[k] = word;
    fab_in_valid[k] = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (fab_in_ready[k] !== 1'b1 && waited < OPEN_TIMEOUT);
    #(DRIVE_DELAY);
    fab_in_valid[k] = 1'b0;
    fab_in_data[k] = 'x;
    if (waited >= OPEN_TIMEOUT) begin
      $error("reset: plane %0d took no configuration cell in %0d core cycles", k, OPEN_TIMEOUT);
    end
  endtask

  // Write each port's rate, 200G on even ports and 100G on odd ones
  task automatic write_rates();
    fork
      for (int k = 0; k < PLANES; k++) begin
        fork
          automatic int plane = k;
          begin
            send_cell(plane, setting_cell(2 * plane, RATE_ADDRESS, 1));
            send_cell(plane, setting_cell(2 * plane + 1, RATE_ADDRESS, 0));
          end
        join_none
      end
    join_none
    wait fork;
  endtask

  initial begin
    int waited;
    bit closed;

    // Assert every reset before the first clock edge and keep the clocks running
    $display("reset: scp_top from an unknown state");
    idle_unused = $test$plusargs("idle_unused");
    if (idle_unused) begin
      $display("reset: line_b_clk of the 200G ports and line_a_clk of the 100G ports idle from power-up");
    end
    #(ASSERT_AT);
    core_rst_n = 1'b0;
    line_rst_n = '0;
    $display("reset: asserted at %0.3f ns", $realtime);
    wait_core(CHECK_FROM);
    checking = 1'b1;
    $display("reset: checking control outputs from %0.3f ns", $realtime);
    wait_core(RESET_CYCLES - CHECK_FROM);

    // Release every reset
    line_rst_n = '1;
    core_rst_n = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);
    wait_core(20);

    write_rates();
    $display("reset: rates written at %0.3f ns", $realtime);

    waited = 0;
    while (fr_in_ready !== '1 && waited < OPEN_TIMEOUT) begin
      wait_core(1);
      waited++;
    end
    if (fr_in_ready !== '1) begin
      $error("reset: ports not open %0d core cycles after the rate writes, fr_in_ready %b", OPEN_TIMEOUT, fr_in_ready);
      closed = 1'b1;
    end else begin
      $display("reset: every port open at %0.3f ns, rate_sel %b", $realtime, rate_sel);
    end
    wait_core(RUN_CYCLES);

    if (unknown_count == 0 && !closed) begin
      $display("reset: scp_top PASS, no control output unknown in %0d core cycles", checked);
    end else begin
      $error("reset: scp_top FAIL, %0d unknown control outputs%s", unknown_count, closed ? ", ports closed" : "");
    end
    $finish;
  end

endmodule
