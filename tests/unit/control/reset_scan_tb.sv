// Reset synchronizer scan segment test

`timescale 1ps / 1fs

module reset_scan_tb;

  // Reset synchronizers, line clock mux enables, crossing FIFO pointers and
  // the framer and configuration handshakes. The ingress and egress
  // stand-ins pass the segment through without a flip-flop.
  localparam int SEGMENT = 61;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         fr_in_ready;
  logic         fr_out_valid;
  logic [4:0]   fr_out_trib;
  logic [5:0]   fr_out_count;
  logic [255:0] fr_out_data;
  logic         rate_sel;
  logic         stg_wen;
  logic [6:0]   stg_waddr;
  logic [255:0] stg_wdata;
  logic         stg_ren;
  logic [6:0]   stg_raddr;
  logic [1:0]   egf_wen;
  logic [13:0]  egf_waddr;
  logic [255:0] egf_wdata;
  logic [1:0]   egf_ren;
  logic [13:0]  egf_raddr;
  logic         cell_out_valid;
  logic         cell_out_last;
  logic [287:0] cell_out_data;
  logic         cell_in_ready;
  logic         cfg_ready;
  logic [15:0]  stat_chunk_drops;
  logic [15:0]  stat_cell_drops;

  logic [63:0]  pattern;
  logic [63:0]  seen;
  int           seed;
  int           errors;
  bit           broken;

  scp_port dut (
    .core_clk         (core_clk),
    .line_a_clk       (1'b0),
    .line_b_clk       (1'b0),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n),
    .fr_in_valid      (1'b0),
    .fr_in_ready      (fr_in_ready),
    .fr_in_trib       ('0),
    .fr_in_count      ('0),
    .fr_in_data       ('0),
    .fr_out_valid     (fr_out_valid),
    .fr_out_ready     (1'b0),
    .fr_out_trib      (fr_out_trib),
    .fr_out_count     (fr_out_count),
    .fr_out_data      (fr_out_data),
    .rate_sel         (rate_sel),
    .rate_ack         (1'b0),
    .stg_wen          (stg_wen),
    .stg_waddr        (stg_waddr),
    .stg_wdata        (stg_wdata),
    .stg_ren          (stg_ren),
    .stg_raddr        (stg_raddr),
    .stg_rdata        ('0),
    .egf_wen          (egf_wen),
    .egf_waddr        (egf_waddr),
    .egf_wdata        (egf_wdata),
    .egf_ren          (egf_ren),
    .egf_raddr        (egf_raddr),
    .egf_rdata        ('0),
    .cell_out_valid   (cell_out_valid),
    .cell_out_last    (cell_out_last),
    .cell_out_data    (cell_out_data),
    .cell_out_ready   (1'b0),
    .cell_in_valid    (1'b0),
    .cell_in_last     (1'b0),
    .cell_in_data     ('0),
    .cell_in_ready    (cell_in_ready),
    .cfg_valid        (1'b0),
    .cfg_addr         ('0),
    .cfg_data         ('0),
    .cfg_ready        (cfg_ready),
    .stat_chunk_drops (stat_chunk_drops),
    .stat_cell_drops  (stat_cell_drops),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    forever begin
      #5000 core_clk = ~core_clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    broken = $test$plusargs("break");
    errors = 0;
    pattern = {$urandom, $urandom};
    $display("reset_scan_tb: seed %0d, shifting %h through the RTL scan segment", seed, pattern);
    if (broken) begin
      $display("reset_scan_tb: one synchronizer stage taken out of the segment");
      force dut.u_port_reset.u_line_reset_core_sync.first_d = dut.u_port_reset.u_line_reset_core_sync.scan_in;
      force dut.u_port_reset.u_line_reset_core_sync.second_qn = ~dut.u_port_reset.u_line_reset_core_sync.first_d;
    end

    // Shift with both raw resets asserted: test mode must hold them off
    for (int i = 0; i < 64 + SEGMENT - 1; i++) begin
      scan_in[0] <= (i < 64) ? pattern[i] : 1'b0;
      @(posedge core_clk);
      #1;
      if (i >= SEGMENT - 1 && i < 64 + SEGMENT - 1) begin
        seen[i - SEGMENT + 1] = dut.reset_scan_tail;
      end
      if (dut.core_reset_n !== 1'b1 || dut.line_reset_n !== 1'b1 || dut.line_reset_core_n !== 1'b1) begin
        errors++;
        $display("ERROR: a domain reset is active in test mode");
      end
      if (scan_out !== 4'b0000) begin
        errors++;
        $display("ERROR: scan_out is %b", scan_out);
      end
    end
    if (seen !== pattern) begin
      errors++;
      $display("ERROR: segment gave %h", seen);
    end else begin
      $display("reset_scan_tb: pattern came out after %0d shift cycles", SEGMENT);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("reset_scan_tb failed");
    end
    $finish;
  end

endmodule
