// Rate change unit test on the port with stand-in cores

`timescale 1ps / 1fs

module rate_change_tb;

  localparam real CORE_HALF = 370.35;
  localparam real LINE_A_HALF = 588.25;
  localparam real LINE_B_HALF = 1176.45;

  logic         core_clk = 1'b0;
  logic         line_a_clk = 1'b0;
  logic         line_b_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         line_rst_n = 1'b1;
  logic         fr_in_valid = 1'b0;
  logic         fr_in_ready;
  logic [4:0]   fr_in_trib = '0;
  logic [5:0]   fr_in_count = '0;
  logic [255:0] fr_in_data = '0;
  logic         fr_out_valid;
  logic         fr_out_ready = 1'b0;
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
  logic [1:0]   egf_wen;
  logic [13:0]  egf_waddr;
  logic [255:0] egf_wdata;
  logic [1:0]   egf_ren;
  logic [13:0]  egf_raddr;
  logic         cell_out_valid;
  logic         cell_out_last;
  logic [287:0] cell_out_data;
  logic         cell_out_ready = 1'b0;
  logic         cell_in_valid = 1'b0;
  logic         cell_in_last = 1'b1;
  logic [287:0] cell_in_data = '0;
  logic         cell_in_ready;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [8:0]   cfg_data = '0;
  logic         cfg_ready;
  logic [15:0]  stat_chunk_drops;
  logic [15:0]  stat_cell_drops;
  logic [3:0]   scan_out;

  logic         framer_rate = 1'b0;
  logic         framer_clk;
  logic [266:0] sent [$];
  logic [287:0] loop [$];
  logic [266:0] expected;
  int           seed;
  int           errors;
  int           transfers_in;
  int           transfers_out;
  int           rate_changes;
  int           sequence_number;
  bit           sending;
  real          last_line_rise;
  real          edge_time;
  bit           offered;
  real          last_line_edge;
  real          phase;
  real          shortest;
  bit           monitor_on = 1'b0;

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
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'b0000),
    .scan_out         (scan_out)
  );

  // Clocks at random phases
  // Assert the resets just after time 0 so that every asynchronous input sees an edge
  initial begin
    #1;
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rate_change_tb: seed %0d", seed);
    if ($test$plusargs("break")) begin
      $display("rate_change_tb: the drain check is cut");
      force dut.u_port_control.drained = 1'b1;
    end
  end

  initial begin
    #(real'($urandom_range(0, 740)) + 0.2);
    forever begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 1176)) + 0.4);
    forever begin
      #(LINE_A_HALF) line_a_clk = ~line_a_clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 2352)) + 0.6);
    forever begin
      #(LINE_B_HALF) line_b_clk = ~line_b_clk;
    end
  end

  // Framer: moves its interface to rate_sel's clock, then acknowledges
  assign framer_clk = framer_rate ? line_a_clk : line_b_clk;

  initial begin
    forever begin
      wait ((rate_sel !== framer_rate) || (rate_ack !== framer_rate));
      #(real'($urandom_range(2000, 40000)));
      framer_rate = rate_sel;
      #(real'($urandom_range(2000, 30000)));
      rate_ack = framer_rate;
    end
  end

  // Framer transmit and receive, with a scoreboard of whole chunks
  always @(posedge framer_clk) begin
    if (fr_in_valid && fr_in_ready) begin
      sent.push_back({fr_in_trib, fr_in_count, fr_in_data});
      transfers_in++;
    end
    if (fr_out_valid && fr_out_ready) begin
      if (sent.size() == 0) begin
        errors++;
        $display("ERROR %0.1f ps: chunk out with nothing sent", $realtime);
      end else begin
        expected = sent.pop_front();
        if ({fr_out_trib, fr_out_count, fr_out_data} !== expected) begin
          errors++;
          $display("ERROR %0.1f ps: chunk %0d out, expected %0d", $realtime, fr_out_data[31:0], expected[31:0]);
        end
      end
      transfers_out++;
    end
    if (!fr_in_valid || fr_in_ready) begin
      fr_in_valid <= sending && ($urandom_range(0, 7) != 0);
      fr_in_trib <= 5'($urandom);
      fr_in_count <= 6'($urandom_range(1, 32));
      fr_in_data <= {224'($urandom), 32'(sequence_number)};
      sequence_number++;
    end
    fr_out_ready <= $urandom_range(0, 4) != 0;
  end

  // A transfer must fall on a line_clk edge
  always @(posedge framer_clk) begin
    edge_time = $realtime;
    offered = fr_in_ready || fr_out_valid;
    #0.01;
    if (offered) begin
      if ((last_line_rise < edge_time - 0.001) || (last_line_rise > edge_time + 0.001)) begin
        errors++;
        $display("ERROR %0.1f ps: framer edge without a line_clk edge while the port offers a transfer", $realtime);
      end
    end
    if (offered && (rate_ack !== rate_sel)) begin
      errors++;
      $display("ERROR %0.1f ps: port offers a transfer while rate_ack differs from rate_sel", $realtime);
    end
  end

  always @(posedge dut.line_clk) begin
    last_line_rise = $realtime;
  end

  // Power-up state is random until the first core reset has acted
  always @(posedge dut.core_reset_n) begin
    monitor_on = 1'b1;
  end

  // No line_clk phase under 588 ps
  always @(dut.line_clk) begin
    phase = $realtime - last_line_edge;
    if (!monitor_on) begin
      last_line_edge = 0.0;
    end
    if (last_line_edge > 0.0 && phase < shortest) begin
      shortest = phase;
    end
    if (last_line_edge > 0.0 && phase < 588.0) begin
      errors++;
      $display("ERROR %0.1f ps: line_clk phase of %0.2f ps", $realtime, phase);
    end
    last_line_edge = $realtime;
  end

  // rate_sel moves only once the new gate is open and the other closed
  always @(rate_sel) begin
    if (monitor_on && ((dut.u_line_clock_mux.enable_a !== rate_sel) || (dut.u_line_clock_mux.enable_b !== ~rate_sel))) begin
      errors++;
      $display("ERROR %0.1f ps: rate_sel changed to %0d with gate enables a=%b b=%b", $realtime, rate_sel, dut.u_line_clock_mux.enable_a, dut.u_line_clock_mux.enable_b);
    end
  end

  // Fabric loopback with random delay
  always @(posedge core_clk) begin
    if (cell_out_valid && cell_out_ready) begin
      loop.push_back(cell_out_data);
    end
    if (cell_in_valid && cell_in_ready) begin
      void'(loop.pop_front());
    end
    cell_out_ready <= $urandom_range(0, 9) != 0;
    if (loop.size() > 0 && $urandom_range(0, 3) != 0) begin
      cell_in_valid <= 1'b1;
      cell_in_data <= loop[0];
    end else if (cell_in_valid && cell_in_ready) begin
      cell_in_valid <= 1'b0;
    end
  end

  task automatic write_register(input logic [5:0] address, input logic [8:0] value);
    @(posedge core_clk);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= value;
    @(posedge core_clk);
    while (!cfg_ready) begin
      @(posedge core_clk);
    end
    cfg_valid <= 1'b0;
  endtask

  task automatic wait_traffic(input string what);
    int start;
    int cycles;
    start = transfers_in;
    cycles = 0;
    while (transfers_in < start + 20) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20000) begin
        errors++;
        $display("ERROR %0.1f ps: no traffic after %s", $realtime, what);
        return;
      end
    end
  endtask

  initial begin
    logic new_rate;
    errors = 0;
    transfers_in = 0;
    transfers_out = 0;
    rate_changes = 0;
    sequence_number = 0;
    sending = 1'b1;
    last_line_rise = 0.0;
    last_line_edge = 0.0;
    shortest = 1.0e9;
    #3000;
    line_rst_n = 1'b1;
    #(real'($urandom_range(0, 1000)));
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    if ($isunknown({rate_sel, cfg_ready, fr_in_ready, fr_out_valid, stat_chunk_drops, stat_cell_drops, dut.egress_stop, dut.egress_discard, dut.flush, dut.trib_hold, dut.map_valid})) begin
      errors++;
      $display("ERROR: a control output is unknown after reset");
    end

    // Map a few tributaries and open the port at a random rate
    write_register(6'd0, 9'h105);
    new_rate = 1'($urandom);
    write_register(6'd32, {8'd0, new_rate});
    wait_traffic("the first rate write");
    $display("rate_change_tb: port open at rate %0d", rate_sel);

    // Rate writes during traffic, some repeated, some during a change
    for (int i = 0; i < 24; i++) begin
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      new_rate = ($urandom_range(0, 3) == 0) ? rate_sel : ~rate_sel;
      if (new_rate == rate_sel) begin
        write_register(6'd32, {8'd0, new_rate});
        repeat (50) @(posedge core_clk);
        if (!dut.line_open) begin
          errors++;
          $display("ERROR %0.1f ps: a write of the rate in use closed the port", $realtime);
        end
      end else begin
        write_register(6'd32, {8'd0, new_rate});
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 60)) @(posedge core_clk);
          write_register(6'd32, {8'd0, ~new_rate});
          repeat ($urandom_range(1, 60)) @(posedge core_clk);
          write_register(6'd32, {8'd0, new_rate});
        end
        if ($urandom_range(0, 2) == 0) begin
          write_register(6'($urandom_range(0, 31)), 9'($urandom));
        end
        wait_traffic("a rate write");
        if (rate_sel !== new_rate) begin
          errors++;
          $display("ERROR %0.1f ps: rate_sel %0d after a write of %0d", $realtime, rate_sel, new_rate);
        end
        rate_changes++;
      end
      if (i % 6 == 5) begin
        $display("rate_change_tb: %0d rate changes, %0d chunks in, %0d out, shortest line_clk phase %0.2f ps, %0d errors", rate_changes, transfers_in, transfers_out, shortest, errors);
      end
    end

    // Stop, drain and count
    sending = 1'b0;
    repeat (3000) @(posedge core_clk);
    if (sent.size() != 0 || transfers_in != transfers_out) begin
      errors++;
      $display("ERROR: %0d chunks in, %0d out", transfers_in, transfers_out);
    end

    // After a line reset, fr_in_ready rises in the first line cycle
    @(posedge dut.line_clk);
    #100;
    line_rst_n = 1'b0;
    #1;
    if (fr_in_ready !== 1'b0 || fr_out_valid !== 1'b0) begin
      errors++;
      $display("ERROR: handshake outputs high in line reset");
    end
    #(real'($urandom_range(1000, 9000)));
    line_rst_n = 1'b1;
    @(posedge dut.line_clk);
    @(posedge dut.line_clk);
    #1;
    if (fr_in_ready !== 1'b1) begin
      errors++;
      $display("ERROR: fr_in_ready low in the first cycle after the line reset");
    end

    if (errors == 0) begin
      $display("rate_change_tb: %0d rate changes, %0d chunks, shortest line_clk phase %0.2f ps", rate_changes, transfers_out, shortest);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("rate_change_tb failed");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL: watchdog");
    $error("rate_change_tb watchdog");
    $finish;
  end

endmodule
