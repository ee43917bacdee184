// Partition reset from an unknown state

`timescale 1ns/1ps

module scp_port_reset_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real LINE_A_PERIOD = 1.1765;
  localparam real LINE_B_PERIOD = 2.3529;
  localparam real DRIVE_DELAY = 0.1;
  localparam real ASSERT_AT = 0.01;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 8;
  localparam int OPEN_TIMEOUT = 400;
  localparam int RUN_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         line_a_clk = 1'b0;
  logic         line_b_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         line_rst_n = 1'bx;
  logic         fr_in_valid = 1'b0;
  logic         fr_in_ready;
  logic [4:0]   fr_in_trib = 'x;
  logic [5:0]   fr_in_count = 'x;
  logic [255:0] fr_in_data = 'x;
  logic         fr_out_valid;
  logic         fr_out_ready = 1'b1;
  logic [4:0]   fr_out_trib;
  logic [5:0]   fr_out_count;
  logic [255:0] fr_out_data;
  logic         rate_sel;
  logic         rate_ack = 1'b0;
  logic         stg_wen;
  logic [6:0]   stg_waddr;
  logic [255:0] stg_wdata;
  logic         stg_ren;
  logic [6:0]   stg_raddr;
  logic [255:0] stg_rdata = 'x;
  logic [1:0]   egf_wen;
  logic [13:0]  egf_waddr;
  logic [255:0] egf_wdata;
  logic [1:0]   egf_ren;
  logic [13:0]  egf_raddr;
  logic [255:0] egf_rdata = 'x;
  logic         cell_out_valid;
  logic         cell_out_last;
  logic [287:0] cell_out_data;
  logic         cell_out_ready = 1'b1;
  logic         cell_in_valid = 1'b0;
  logic         cell_in_last = 'x;
  logic [287:0] cell_in_data = 'x;
  logic         cell_in_ready;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = 'x;
  logic [8:0]   cfg_data = 'x;
  logic         cfg_ready;
  logic [15:0]  stat_chunk_drops;
  logic [15:0]  stat_cell_drops;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'b0000;
  logic [3:0]   scan_out;

  // A line clock named by +idle=a or +idle=b never toggles, and the port
  // opens at the rate of the other one
  string idle_clock = "";
  bit rate = 1'b1;

  bit checking = 1'b0;
  int unknown_count = 0;
  int cycle = 0;
  int checked = 0;

  scp_port dut (
    .core_clk         (core_clk),
    .line_a_clk       (line_a_clk),
    .line_b_clk       (line_b_clk),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n),
    .fr_in_valid      (fr_in_valid),
    .fr_in_ready      (fr_in_ready),
    .fr_in_trib       (fr_in_trib),
    .fr_in_count      (fr_in_count),
    .fr_in_data       (fr_in_data),
    .fr_out_valid     (fr_out_valid),
    .fr_out_ready     (fr_out_ready),
    .fr_out_trib      (fr_out_trib),
    .fr_out_count     (fr_out_count),
    .fr_out_data      (fr_out_data),
    .rate_sel         (rate_sel),
    .rate_ack         (rate_ack),
    .stg_wen          (stg_wen),
    .stg_waddr        (stg_waddr),
    .stg_wdata        (stg_wdata),
    .stg_ren          (stg_ren),
    .stg_raddr        (stg_raddr),
    .stg_rdata        (stg_rdata),
    .egf_wen          (egf_wen),
    .egf_waddr        (egf_waddr),
    .egf_wdata        (egf_wdata),
    .egf_ren          (egf_ren),
    .egf_raddr        (egf_raddr),
    .egf_rdata        (egf_rdata),
    .cell_out_valid   (cell_out_valid),
    .cell_out_last    (cell_out_last),
    .cell_out_data    (cell_out_data),
    .cell_out_ready   (cell_out_ready),
    .cell_in_valid    (cell_in_valid),
    .cell_in_last     (cell_in_last),
    .cell_in_data     (cell_in_data),
    .cell_in_ready    (cell_in_ready),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .stat_chunk_drops (stat_chunk_drops),
    .stat_cell_drops  (stat_cell_drops),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run the three clocks from unrelated phases
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.41;
    if (idle_clock != "a") begin
      forever #(LINE_A_PERIOD / 2.0) line_a_clk = ~line_a_clk;
    end
  end

  initial begin
    #0.77;
    if (idle_clock != "b") begin
      forever #(LINE_B_PERIOD / 2.0) line_b_clk = ~line_b_clk;
    end
  end

  // Copy rate_sel back as the framer does, a few core cycles late
  always @(posedge core_clk) begin
    rate_ack <= #(3.0 * CORE_PERIOD) (rate_sel === 1'b1);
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
    check("fr_in_ready", $isunknown(fr_in_ready), $sformatf("%b", fr_in_ready));
    check("fr_out_valid", $isunknown(fr_out_valid), $sformatf("%b", fr_out_valid));
    check("rate_sel", $isunknown(rate_sel), $sformatf("%b", rate_sel));
    check("stg_wen", $isunknown(stg_wen), $sformatf("%b", stg_wen));
    check("stg_ren", $isunknown(stg_ren), $sformatf("%b", stg_ren));
    check("egf_wen", $isunknown(egf_wen), $sformatf("%b", egf_wen));
    check("egf_ren", $isunknown(egf_ren), $sformatf("%b", egf_ren));
    check("cell_out_valid", $isunknown(cell_out_valid), $sformatf("%b", cell_out_valid));
    check("cell_out_last", $isunknown(cell_out_last), $sformatf("%b", cell_out_last));
    check("cell_in_ready", $isunknown(cell_in_ready), $sformatf("%b", cell_in_ready));
    check("cfg_ready", $isunknown(cfg_ready), $sformatf("%b", cfg_ready));
    check("stat_chunk_drops", $isunknown(stat_chunk_drops), $sformatf("%h", stat_chunk_drops));
    check("stat_cell_drops", $isunknown(stat_cell_drops), $sformatf("%h", stat_cell_drops));
    check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  initial begin
    int waited;
    bit closed;

    // Assert both resets before the first clock edge and keep the clocks running
    $display("reset: scp_port from an unknown state");
    if ($value$plusargs("idle=%s", idle_clock)) begin
      rate = idle_clock == "b";
      $display("reset: line_%s_clk idle from power-up, rate %0d", idle_clock, rate);
    end
    #(ASSERT_AT);
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
    $display("reset: asserted at %0.3f ns", $realtime);
    wait_core(CHECK_FROM);
    checking = 1'b1;
    $display("reset: checking control outputs from %0.3f ns", $realtime);
    wait_core(RESET_CYCLES - CHECK_FROM);

    // Release both resets
    line_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);
    wait_core(20);

    // Select the running line clock and wait for the port to open
    cfg_addr = 6'd32;
    cfg_data = {8'd0, rate};
    cfg_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_ready !== 1'b1 && waited < OPEN_TIMEOUT);
    #(DRIVE_DELAY);
    cfg_valid = 1'b0;
    cfg_addr = 'x;
    cfg_data = 'x;
    $display("reset: rate written at %0.3f ns", $realtime);

    waited = 0;
    while (fr_in_ready !== 1'b1 && waited < OPEN_TIMEOUT) begin
      wait_core(1);
      waited++;
    end
    if (fr_in_ready !== 1'b1) begin
      $error("reset: port not open %0d core cycles after the rate write", OPEN_TIMEOUT);
      closed = 1'b1;
    end else begin
      $display("reset: port open at %0.3f ns, rate_sel %b", $realtime, rate_sel);
    end
    wait_core(RUN_CYCLES);

    if (unknown_count == 0 && !closed) begin
      $display("reset: scp_port PASS, no control output unknown in %0d core cycles", checked);
    end else begin
      $error("reset: scp_port FAIL, %0d unknown control outputs%s", unknown_count, closed ? ", port closed" : "");
    end
    $finish;
  end

endmodule
