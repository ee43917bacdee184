// Held remap and counter unit test

`timescale 1ps / 1fs

module remap_tb;

  logic         clk = 1'b0;
  logic         raw_rst_n = 1'b1;
  logic         rst_n;
  logic         release_n;
  logic         scan_unused;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [5:0]   cfg_addr = '0;
  logic [8:0]   cfg_data = '0;
  logic [31:0]  map_valid;
  logic [95:0]  map_dest;
  logic [159:0] map_etrib;
  logic [255:0] dest_members;
  logic [31:0]  trib_hold;
  logic [31:0]  trib_staged = '0;
  logic         chunk_drop = 1'b0;
  logic         cell_drop = 1'b0;
  logic [15:0]  stat_chunk_drops;
  logic [15:0]  stat_cell_drops;
  logic         select_a;
  logic         select_b;
  logic         rate_sel;
  logic         line_open;
  logic         egress_stop;
  logic         egress_discard;

  int           seed;
  int           errors;
  int           cycle;
  int           writes;
  int           held_writes;
  int           chunk_count;
  int           cell_count;
  int           staged [32];
  logic [8:0]   entry [32];
  bit           waiting;
  int           wait_trib;
  logic [8:0]   wait_data;
  int           accept_cycle;
  int           apply_cycle;
  bit           was_staged;

  reset_sync u_reset (
    .clk        (clk),
    .reset_in_n (raw_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .rst_n      (rst_n),
    .release_n  (release_n),
    .scan_out   (scan_unused)
  );

  port_control dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .release_n        (release_n),
    .line_reset_n     (1'b1),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .map_valid        (map_valid),
    .map_dest         (map_dest),
    .map_etrib        (map_etrib),
    .dest_members     (dest_members),
    .trib_hold        (trib_hold),
    .trib_staged      (trib_staged),
    .chunk_drop       (chunk_drop),
    .cell_drop        (cell_drop),
    .stat_chunk_drops (stat_chunk_drops),
    .stat_cell_drops  (stat_cell_drops),
    .select_a         (select_a),
    .select_b         (select_b),
    .gate_a_open      (1'b0),
    .gate_b_open      (1'b0),
    .rate_sel         (rate_sel),
    .rate_ack         (1'b0),
    .line_open        (line_open),
    .line_open_seen   (1'b0),
    .line_idle        (1'b1),
    .ingress_empty    (1'b1),
    .egress_empty     (1'b1),
    .egress_stop      (egress_stop),
    .egress_discard   (egress_discard),
    .scan_en          (1'b0),
    .scan_in          (1'b0),
    .scan_out         ()
  );

  // Assert the resets just after time 0 so that every asynchronous input sees an edge
  initial begin
    #1;
    raw_rst_n = 1'b0;
  end

  initial begin
    forever begin
      #370.35 clk = ~clk;
    end
  end

  function automatic logic [8:0] dut_entry(input int t);
    return {map_valid[t], map_etrib[5*t +: 5], map_dest[3*t +: 3]};
  endfunction

  // Staging model, configuration writes and checks, all on the values before the edge
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // Compare every entry and its membership bits
      for (int t = 0; t < 32; t++) begin
        if (dut_entry(t) !== entry[t]) begin
          errors++;
          $display("ERROR cycle %0d: entry %0d is %h, expected %h", cycle, t, dut_entry(t), entry[t]);
          entry[t] = dut_entry(t);
        end
        for (int d = 0; d < 8; d++) begin
          if (dest_members[32*d + t] !== (entry[t][8] && entry[t][2:0] == 3'(d))) begin
            errors++;
            $display("ERROR cycle %0d: member bit of destination %0d, tributary %0d", cycle, d, t);
          end
        end
        if (trib_hold[t] !== (waiting && wait_trib == t && cycle > accept_cycle)) begin
          errors++;
          $display("ERROR cycle %0d: trib_hold[%0d] is %b", cycle, t, trib_hold[t]);
        end
      end
      if (cfg_ready && waiting && cycle > accept_cycle) begin
        errors++;
        $display("ERROR cycle %0d: cfg_ready high while a write is held", cycle);
      end

      // The held entry applies in the cycle after its tributary has nothing staged
      if (waiting && cycle >= accept_cycle + 2 && staged[wait_trib] == 0) begin
        entry[wait_trib] = wait_data;
        waiting = 1'b0;
        writes++;
        if (was_staged) begin
          held_writes++;
        end
      end
      if (waiting && staged[wait_trib] != 0) begin
        was_staged = 1'b1;
      end

      // Take a write
      if (cfg_valid && cfg_ready) begin
        if (cfg_addr < 6'd32) begin
          waiting = 1'b1;
          wait_trib = int'(cfg_addr);
          wait_data = cfg_data;
          accept_cycle = cycle;
          was_staged = staged[wait_trib] != 0;
        end
        cfg_valid <= 1'b0;
      end else if (!cfg_valid && $urandom_range(0, 3) == 0) begin
        cfg_valid <= 1'b1;
        cfg_addr <= ($urandom_range(0, 7) == 0) ? 6'($urandom_range(32, 63)) : 6'($urandom_range(0, 31));
        cfg_data <= 9'($urandom);
      end

      // Stage and read chunks; a held tributary takes none
      for (int t = 0; t < 32; t++) begin
        if (staged[t] != 0 && $urandom_range(0, 5) == 0) begin
          staged[t]--;
        end else if (!trib_hold[t] && staged[t] < 4 && $urandom_range(0, 9) == 0) begin
          staged[t]++;
        end
        trib_staged[t] <= staged[t] != 0;
      end

      // Count drops
      if (stat_chunk_drops !== chunk_count[15:0] || stat_cell_drops !== cell_count[15:0]) begin
        errors++;
        $display("ERROR cycle %0d: counters %0d %0d, expected %0d %0d", cycle, stat_chunk_drops, stat_cell_drops, chunk_count[15:0], cell_count[15:0]);
      end
      if (chunk_drop) begin
        chunk_count++;
      end
      if (cell_drop) begin
        cell_count++;
      end
      chunk_drop <= $urandom_range(0, 9) != 0;
      cell_drop <= $urandom_range(0, 9) < 8;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("remap_tb: seed %0d", seed);
    if ($test$plusargs("break")) begin
      $display("remap_tb: staged state ignored by the remap");
      force dut.staged_now = 1'b0;
    end
    errors = 0;
    cycle = 0;
    writes = 0;
    held_writes = 0;
    chunk_count = 0;
    cell_count = 0;
    waiting = 1'b0;
    accept_cycle = 0;
    for (int t = 0; t < 32; t++) begin
      staged[t] = 0;
      entry[t] = '0;
    end

    // cfg_ready must rise in the cycle where the reset ends
    #1000;
    raw_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1 || cfg_ready !== 1'b1) begin
      errors++;
      $display("ERROR: cfg_ready %b in the first cycle after reset", cfg_ready);
    end

    for (int i = 0; i < 8; i++) begin
      repeat (10000) @(posedge clk);
      $display("remap_tb: %0d cycles, %0d map writes applied, %0d of them held, %0d errors", cycle, writes, held_writes, errors);
    end
    if (chunk_count < 65536) begin
      errors++;
      $display("ERROR: counters did not wrap");
    end
    if (errors == 0 && held_writes > 50) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("remap_tb failed");
    end
    $finish;
  end

endmodule
