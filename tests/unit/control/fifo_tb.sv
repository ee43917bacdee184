// Crossing FIFO unit test with coupled resets

`timescale 1ps / 1fs

module fifo_tb #(
  parameter bit READ_FREE_RUNNING = 1'b1
);

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_raw_n = 1'b1;
  logic        rd_raw_n = 1'b1;
  logic        wr_rst_n;
  logic        wr_release_n;
  logic        rd_rst_n;
  logic        rd_release_n;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [31:0] wr_data = '0;
  logic [3:0]  wr_used;
  logic        wr_empty;
  logic        wr_side_rst_n;
  logic        wr_side_release_n;
  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [31:0] rd_data;
  logic        rd_side_rst_n;
  logic        rd_side_release_n;
  logic        scan_wr;
  logic        scan_rd;
  logic        scan_fifo;

  real         half_wr;
  real         half_rd;
  int          seed;
  int          errors;
  int          pops;
  int          pushes;
  int          resets;
  int          pops_at_reset;
  logic [31:0] next_value;
  logic [31:0] last_read;
  logic [31:0] epoch_first;
  bit          have_last;
  bit          write_reset_seen;
  bit          read_reset_seen;
  bit          epoch_known;
  bit          done;

  reset_sync u_write_reset (
    .clk        (wr_clk),
    .reset_in_n (wr_raw_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .rst_n      (wr_rst_n),
    .release_n  (wr_release_n),
    .scan_out   (scan_wr)
  );

  reset_sync u_read_reset (
    .clk        (rd_clk),
    .reset_in_n (rd_raw_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .rst_n      (rd_rst_n),
    .release_n  (rd_release_n),
    .scan_out   (scan_rd)
  );

  async_fifo #(
    .WIDTH             (32),
    .READ_FREE_RUNNING (READ_FREE_RUNNING)
  ) dut (
    .wr_clk            (wr_clk),
    .wr_rst_n          (wr_rst_n),
    .wr_release_n      (wr_release_n),
    .rd_clk            (rd_clk),
    .rd_rst_n          (rd_rst_n),
    .rd_release_n      (rd_release_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (1'b0),
    .scan_out          (scan_fifo),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_used           (wr_used),
    .wr_empty          (wr_empty),
    .wr_side_rst_n     (wr_side_rst_n),
    .wr_side_release_n (wr_side_release_n),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_side_rst_n     (rd_side_rst_n),
    .rd_side_release_n (rd_side_release_n)
  );

  // Assert the resets just after time 0 so that every asynchronous input sees an edge
  initial begin
    #1;
    wr_raw_n = 1'b0;
    rd_raw_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    // Run the free-running side faster than the other, as core_clk runs
    // against the line clocks, so that it sees every reset of the other side
    if (READ_FREE_RUNNING) begin
      half_wr = real'($urandom_range(50000, 120000)) / 100.0;
      half_rd = real'($urandom_range(30000, 45000)) / 100.0;
    end else begin
      half_wr = real'($urandom_range(30000, 45000)) / 100.0;
      half_rd = real'($urandom_range(50000, 120000)) / 100.0;
    end
    $display("fifo_tb: seed %0d, %s side free-running, write half period %0.2f ps, read half period %0.2f ps",
             seed, READ_FREE_RUNNING ? "read" : "write", half_wr, half_rd);
  end

  // Cut the reset coupling
  if (READ_FREE_RUNNING) begin : g_break_read_free
    initial begin
      if ($test$plusargs("break")) begin
        $display("fifo_tb: reset coupling cut");
        force dut.g_read_free.u_write_coupling.reset_in_n = 1'b1;
        force dut.g_read_free.u_read_coupling.reset_in_n = 1'b1;
      end
    end
  end else begin : g_break_write_free
    initial begin
      if ($test$plusargs("break")) begin
        $display("fifo_tb: reset coupling cut");
        force dut.g_write_free.u_write_coupling.reset_in_n = 1'b1;
        force dut.g_write_free.u_read_coupling.reset_in_n = 1'b1;
      end
    end
  end

  initial begin
    #(real'($urandom_range(0, 1000)));
    forever begin
      #(half_wr) wr_clk = ~wr_clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 1000)) + 0.3);
    forever begin
      #(half_rd) rd_clk = ~rd_clk;
    end
  end

  // Writer: consecutive values at random times
  always @(posedge wr_clk) begin
    if (!wr_side_rst_n) begin
      write_reset_seen = 1'b1;
    end else if (wr_valid && wr_ready) begin
      if (write_reset_seen) begin
        epoch_first = wr_data;
        epoch_known = 1'b1;
        write_reset_seen = 1'b0;
      end
      pushes++;
      next_value = next_value + 1;
    end
    wr_valid <= ($urandom_range(0, 3) != 0) && !done;
    wr_data <= next_value;
  end

  // Reader: consecutive values, or the first one written since the last reset
  always @(posedge rd_clk) begin
    if (!rd_side_rst_n) begin
      read_reset_seen = 1'b1;
    end else if (rd_valid && rd_ready) begin
      if (read_reset_seen) begin
        if (!epoch_known || rd_data !== epoch_first) begin
          errors++;
          $display("ERROR %0.1f ps: first read after reset %0d, first written after reset %0d", $realtime, rd_data, epoch_first);
        end
        read_reset_seen = 1'b0;
      end else if (have_last && rd_data !== last_read + 1) begin
        errors++;
        $display("ERROR %0.1f ps: read %0d after %0d", $realtime, rd_data, last_read);
      end
      last_read = rd_data;
      have_last = 1'b1;
      pops++;
    end
    rd_ready <= $urandom_range(0, 4) != 0;
  end

  // A side may leave reset only when the other side's own reset is off
  always @(posedge wr_side_rst_n) begin
    if (!rd_rst_n) begin
      errors++;
      $display("ERROR %0.1f ps: write side released while the read side is in reset", $realtime);
    end
  end

  always @(posedge rd_side_rst_n) begin
    if (!wr_rst_n) begin
      errors++;
      $display("ERROR %0.1f ps: read side released while the write side is in reset", $realtime);
    end
  end

  // Give the other side its coupled reset: at once, or on the second edge of
  // a free-running clock
  task automatic wait_coupling(bit clocked);
    if (clocked) begin
      repeat (2) @(posedge (READ_FREE_RUNNING ? rd_clk : wr_clk));
    end
    #1;
  endtask

  initial begin
    errors = 0;
    pops = 0;
    pushes = 0;
    resets = 0;
    next_value = 32'd1;
    write_reset_seen = 1'b1;
    read_reset_seen = 1'b1;
    epoch_known = 1'b0;
    have_last = 1'b0;
    done = 1'b0;
    #3000;
    wr_raw_n = 1'b1;
    #(real'($urandom_range(0, 3000)));
    rd_raw_n = 1'b1;

    // Reset one side alone, mid-traffic, at random phases
    for (int i = 0; i < 40; i++) begin
      #(real'($urandom_range(20000, 120000)) + 0.1);
      if (pops == pops_at_reset) begin
        errors++;
        $display("ERROR %0.1f ps: no traffic since the last reset", $realtime);
      end
      pops_at_reset = pops;
      resets++;
      if ($urandom_range(0, 1) == 0) begin
        wr_raw_n = 1'b0;
        wait_coupling(READ_FREE_RUNNING);
        if (rd_side_rst_n !== 1'b0) begin
          errors++;
          $display("ERROR %0.1f ps: write reset alone did not reach the read side", $realtime);
        end
        #(real'($urandom_range(50, 8000)));
        wr_raw_n = 1'b1;
      end else begin
        rd_raw_n = 1'b0;
        wait_coupling(!READ_FREE_RUNNING);
        if (wr_side_rst_n !== 1'b0) begin
          errors++;
          $display("ERROR %0.1f ps: read reset alone did not reach the write side", $realtime);
        end
        #(real'($urandom_range(50, 8000)));
        rd_raw_n = 1'b1;
      end
      if (i % 10 == 9) begin
        $display("fifo_tb: %0d resets, %0d pushes, %0d pops, %0d errors", resets, pushes, pops, errors);
      end
    end

    // Drain and compare the counts
    done = 1'b1;
    #40000;
    if (rd_valid || !wr_empty) begin
      errors++;
      $display("ERROR: FIFO not empty after the writer stopped");
    end
    if (errors == 0) begin
      $display("fifo_tb: %0d resets, %0d pushes, %0d pops", resets, pushes, pops);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $error("fifo_tb failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: watchdog");
    $error("fifo_tb watchdog");
    $finish;
  end

endmodule
