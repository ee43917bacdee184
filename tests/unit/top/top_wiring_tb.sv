// Top-level wiring check with loopback partitions

module tb_top;

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic [4:0] stat_addr = 5'd0;
  logic [15:0] stat_data;
  bit core_running = 1'b1;
  bit scan_running = 1'b0;

  always #5 core_clk = core_running ? ~core_clk : 1'b0;
  always #5 scan_clk = scan_running ? ~scan_clk : 1'b0;

  // Fabric streams as arrays
  logic         fab_out_valid [4];
  logic         fab_out_ready [4];
  logic [575:0] fab_out_data [4];
  logic         fab_in_valid [4];
  logic         fab_in_ready [4];
  logic [575:0] fab_in_data [4];

  scp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .line_a_clk_0   (1'b0),
    .line_b_clk_0   (1'b0),
    .line_rst_n_0   (1'b1),
    .fr0_in_valid   (1'b0),
    .fr0_in_ready   (),
    .fr0_in_trib    (5'd0),
    .fr0_in_count   (6'd0),
    .fr0_in_data    (256'd0),
    .fr0_out_valid  (),
    .fr0_out_ready  (1'b0),
    .fr0_out_trib   (),
    .fr0_out_count  (),
    .fr0_out_data   (),
    .rate_sel_0     (),
    .rate_ack_0     (1'b0),
    .line_a_clk_1   (1'b0),
    .line_b_clk_1   (1'b0),
    .line_rst_n_1   (1'b1),
    .fr1_in_valid   (1'b0),
    .fr1_in_ready   (),
    .fr1_in_trib    (5'd0),
    .fr1_in_count   (6'd0),
    .fr1_in_data    (256'd0),
    .fr1_out_valid  (),
    .fr1_out_ready  (1'b0),
    .fr1_out_trib   (),
    .fr1_out_count  (),
    .fr1_out_data   (),
    .rate_sel_1     (),
    .rate_ack_1     (1'b0),
    .line_a_clk_2   (1'b0),
    .line_b_clk_2   (1'b0),
    .line_rst_n_2   (1'b1),
    .fr2_in_valid   (1'b0),
    .fr2_in_ready   (),
    .fr2_in_trib    (5'd0),
    .fr2_in_count   (6'd0),
    .fr2_in_data    (256'd0),
    .fr2_out_valid  (),
    .fr2_out_ready  (1'b0),
    .fr2_out_trib   (),
    .fr2_out_count  (),
    .fr2_out_data   (),
    .rate_sel_2     (),
    .rate_ack_2     (1'b0),
    .line_a_clk_3   (1'b0),
    .line_b_clk_3   (1'b0),
    .line_rst_n_3   (1'b1),
    .fr3_in_valid   (1'b0),
    .fr3_in_ready   (),
    .fr3_in_trib    (5'd0),
    .fr3_in_count   (6'd0),
    .fr3_in_data    (256'd0),
    .fr3_out_valid  (),
    .fr3_out_ready  (1'b0),
    .fr3_out_trib   (),
    .fr3_out_count  (),
    .fr3_out_data   (),
    .rate_sel_3     (),
    .rate_ack_3     (1'b0),
    .line_a_clk_4   (1'b0),
    .line_b_clk_4   (1'b0),
    .line_rst_n_4   (1'b1),
    .fr4_in_valid   (1'b0),
    .fr4_in_ready   (),
    .fr4_in_trib    (5'd0),
    .fr4_in_count   (6'd0),
    .fr4_in_data    (256'd0),
    .fr4_out_valid  (),
    .fr4_out_ready  (1'b0),
    .fr4_out_trib   (),
    .fr4_out_count  (),
    .fr4_out_data   (),
    .rate_sel_4     (),
    .rate_ack_4     (1'b0),
    .line_a_clk_5   (1'b0),
    .line_b_clk_5   (1'b0),
    .line_rst_n_5   (1'b1),
    .fr5_in_valid   (1'b0),
    .fr5_in_ready   (),
    .fr5_in_trib    (5'd0),
    .fr5_in_count   (6'd0),
    .fr5_in_data    (256'd0),
    .fr5_out_valid  (),
    .fr5_out_ready  (1'b0),
    .fr5_out_trib   (),
    .fr5_out_count  (),
    .fr5_out_data   (),
    .rate_sel_5     (),
    .rate_ack_5     (1'b0),
    .line_a_clk_6   (1'b0),
    .line_b_clk_6   (1'b0),
    .line_rst_n_6   (1'b1),
    .fr6_in_valid   (1'b0),
    .fr6_in_ready   (),
    .fr6_in_trib    (5'd0),
    .fr6_in_count   (6'd0),
    .fr6_in_data    (256'd0),
    .fr6_out_valid  (),
    .fr6_out_ready  (1'b0),
    .fr6_out_trib   (),
    .fr6_out_count  (),
    .fr6_out_data   (),
    .rate_sel_6     (),
    .rate_ack_6     (1'b0),
    .line_a_clk_7   (1'b0),
    .line_b_clk_7   (1'b0),
    .line_rst_n_7   (1'b1),
    .fr7_in_valid   (1'b0),
    .fr7_in_ready   (),
    .fr7_in_trib    (5'd0),
    .fr7_in_count   (6'd0),
    .fr7_in_data    (256'd0),
    .fr7_out_valid  (),
    .fr7_out_ready  (1'b0),
    .fr7_out_trib   (),
    .fr7_out_count  (),
    .fr7_out_data   (),
    .rate_sel_7     (),
    .rate_ack_7     (1'b0),
    .fab0_out_valid (fab_out_valid[0]),
    .fab0_out_ready (fab_out_ready[0]),
    .fab0_out_data  (fab_out_data[0]),
    .fab0_in_valid  (fab_in_valid[0]),
    .fab0_in_ready  (fab_in_ready[0]),
    .fab0_in_data   (fab_in_data[0]),
    .fab1_out_valid (fab_out_valid[1]),
    .fab1_out_ready (fab_out_ready[1]),
    .fab1_out_data  (fab_out_data[1]),
    .fab1_in_valid  (fab_in_valid[1]),
    .fab1_in_ready  (fab_in_ready[1]),
    .fab1_in_data   (fab_in_data[1]),
    .fab2_out_valid (fab_out_valid[2]),
    .fab2_out_ready (fab_out_ready[2]),
    .fab2_out_data  (fab_out_data[2]),
    .fab2_in_valid  (fab_in_valid[2]),
    .fab2_in_ready  (fab_in_ready[2]),
    .fab2_in_data   (fab_in_data[2]),
    .fab3_out_valid (fab_out_valid[3]),
    .fab3_out_ready (fab_out_ready[3]),
    .fab3_out_data  (fab_out_data[3]),
    .fab3_in_valid  (fab_in_valid[3]),
    .fab3_in_ready  (fab_in_ready[3]),
    .fab3_in_data   (fab_in_data[3]),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [575:0] random_cell(int cell_type, int destination);
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32*i +: 32] = $urandom;
    end
    value[3:0] = 4'(cell_type);
    value[9:7] = 3'(destination);
    return value;
  endfunction

  // Offer one cell on plane k and wait for the transfer
  task automatic send(int k, logic [575:0] value);
    @(negedge core_clk);
    fab_in_valid[k] = 1'b1;
    fab_in_data[k] = value;
    @(posedge core_clk);
    while (!fab_in_ready[k]) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    fab_in_valid[k] = 1'b0;
  endtask

  // Wait for one cell on plane k
  task automatic receive(int k, output logic [575:0] value);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (!fab_out_valid[k] && waited < 50) begin
      waited++;
      @(posedge core_clk);
    end
    if (!fab_out_valid[k]) begin
      fail($sformatf("no cell on fab%0d_out", k));
    end
    value = fab_out_data[k];
  endtask

  task automatic read_status(int address, output logic [15:0] value);
    @(negedge core_clk);
    stat_addr = 5'(address);
    @(negedge core_clk);
    @(negedge core_clk);
    value = stat_data;
  endtask

  initial begin
    logic [575:0] sent;
    logic [575:0] seen;
    logic [15:0] status;
    logic [15:0] chain_in [$];
    logic        segment_in [$];
    logic [15:0] written [8];
    int edges;
    for (int k = 0; k < 4; k++) begin
      fab_in_valid[k] = 1'b0;
      fab_out_ready[k] = 1'b1;
    end

    // Reset release after two edges, ready one edge later
    $display("reset");
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    while (!fab_in_ready[0]) begin
      @(posedge core_clk);
      #1;
      edges++;
    end
    $display("  fab0_in_ready high %0d edges after core_rst_n", edges);
    // The slice leaves reset on the second edge and its ready rises on the next
    if (edges != 3) begin
      fail("fab0_in_ready not high three edges after core_rst_n");
    end
    repeat (4) @(posedge core_clk);

    // Every port through its plane and back
    $display("loopback through every port");
    for (int p = 0; p < 8; p++) begin
      sent = random_cell(0, p);
      send(p / 2, sent);
      receive(p / 2, seen);
      sent[6:4] = 3'(p);
      if (seen !== sent) begin
        fail($sformatf("port %0d loopback cell differs", p));
      end
    end

    // Register writes and status counters
    $display("register writes and status read");
    for (int p = 0; p < 8; p++) begin
      sent = random_cell(1, p);
      written[p] = {1'b1, sent[69:64], sent[88:80]};
      send(p / 2, sent);
    end
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < p; i++) begin
        send(p / 2, random_cell(0, p));
      end
    end
    repeat (20) @(posedge core_clk);
    for (int p = 0; p < 8; p++) begin
      read_status(2 * p, status);
      if (status !== written[p]) begin
        fail($sformatf("port %0d register write reads %h, expected %h", p, status, written[p]));
      end
      read_status(2 * p + 1, status);
      if (status !== 16'(p + 1)) begin
        fail($sformatf("port %0d cell count or memory check %h, expected %0d", p, status, p + 1));
      end
    end
    for (int k = 0; k < 4; k++) begin
      send(k, random_cell(0, (2 * k + 2) % 8));
      for (int i = 0; i <= k; i++) begin
        send(k, random_cell(5, 2 * k));
      end
    end
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      read_status(16 + k, status);
      if (status !== 16'(k + 2)) begin
        fail($sformatf("plane %0d drop count %0d", k, status));
      end
    end
    for (int a = 20; a < 32; a++) begin
      read_status(a, status);
      if (status !== 16'd0) begin
        fail($sformatf("status address %0d reads %h", a, status));
      end
    end

    // Scan chains on scan_clk, with core_rst_n held by test_mode. The fabric
    // input ready and reset synchronizer of each plane and the status
    // block's synchronizer follow the two loopback flip-flops of chain 0 as a
    // segment of fourteen.
    $display("scan chains and the reset segment");
    core_running = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_running = 1'b1;
    core_rst_n = 1'b0;
    for (int i = 0; i < 80; i++) begin
      @(negedge scan_clk);
      if (chain_in.size() == 2) begin
        if (scan_out !== chain_in.pop_front()) begin
          fail("scan_out is not scan_in two shifts late");
        end
      end
      if (segment_in.size() == 16) begin
        if (dut.reset_scan_tail !== segment_in.pop_front()) begin
          fail("reset segment tail is not scan_in[0] sixteen shifts late");
        end
      end
      if ({dut.u_plane0.rst_n, dut.u_plane1.rst_n, dut.u_plane2.rst_n, dut.u_plane3.rst_n, dut.u_status.rst_n} !== 5'b11111) begin
        fail("a top reset is active in test mode");
      end
      scan_in = 16'($urandom);
      chain_in.push_back(scan_in);
      segment_in.push_back(scan_in[0]);
    end

    if (errors == 0) begin
      $display("PASS scp_top wiring");
    end else begin
      $display("FAIL scp_top wiring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL scp_top wiring: watchdog");
    $finish;
  end

endmodule
