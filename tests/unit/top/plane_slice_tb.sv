// Plane slice unit testbench

module tb;

  localparam int PLANE = 2;
  localparam int EVEN_PORT = 2 * PLANE;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // Design ports
  logic [1:0]   cell_out_valid;
  logic [1:0]   cell_out_last;
  logic [575:0] cell_out_data;
  logic [1:0]   cell_out_ready;
  logic [1:0]   cell_in_valid;
  logic [1:0]   cell_in_last;
  logic [575:0] cell_in_data;
  logic [1:0]   cell_in_ready;
  logic [1:0]   cfg_valid;
  logic [11:0]  cfg_addr;
  logic [17:0]  cfg_data;
  logic [1:0]   cfg_ready;
  logic         fab_out_valid;
  logic [575:0] fab_out_data;
  logic         fab_out_ready;
  logic         fab_in_valid;
  logic [575:0] fab_in_data;
  logic         fab_in_ready;
  logic [31:0]  port_chunk_drops;
  logic [31:0]  port_cell_drops;
  logic [319:0] status_in;
  logic [319:0] status_out;
  logic         scan_out;
  logic [15:0]  drop_count;

  // The slice's own reset, as its synchronizer gives it
  assign rst_n = dut.rst_n;
  assign drop_count = status_out[80*PLANE + 64 +: 16];

  plane_slice #(
    .PLANE (PLANE)
  ) dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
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
    .fab_out_valid    (fab_out_valid),
    .fab_out_data     (fab_out_data),
    .fab_out_ready    (fab_out_ready),
    .fab_in_valid     (fab_in_valid),
    .fab_in_data      (fab_in_data),
    .fab_in_ready     (fab_in_ready),
    .port_chunk_drops (port_chunk_drops),
    .port_cell_drops  (port_cell_drops),
    .status_in        (status_in),
    .status_out       (status_out),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (1'b0),
    .scan_out         (scan_out)
  );

  // Traffic settings, in percent
  int send_percent [2];
  int fab_ready_percent;
  int fab_send_percent;
  int cell_in_ready_percent [2];
  int cfg_ready_percent [2];
  bit scripted;

  // Scoreboards
  logic [575:0] expect_fabric [2][$];
  logic [575:0] expect_cell [2][$];
  logic [14:0]  expect_config [2][$];
  logic [575:0] script [$];
  int           drops_expected;
  int           errors;
  int           fab_out_count;
  int           fab_in_count;
  int           cell_in_count [2];
  int           config_count [2];
  int           last_source;
  int           alternation_faults;
  bit           check_alternation;

  function automatic logic [575:0] random_cell();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Port senders: two beats a cell, valid held until the transfer
  logic [575:0] port_cell [2];
  bit           port_busy [2];
  bit           port_beat [2];

  always @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        cell_out_valid[j] <= 1'b0;
        port_busy[j] = 1'b0;
        port_beat[j] = 1'b0;
      end else begin
        bit transfer;
        bit hold;
        transfer = cell_out_valid[j] & cell_out_ready[j];
        hold = cell_out_valid[j] & ~cell_out_ready[j];
        if (transfer) begin
          if (port_beat[j]) begin
            port_busy[j] = 1'b0;
            port_beat[j] = 1'b0;
          end else begin
            port_beat[j] = 1'b1;
          end
        end
        if (!port_busy[j] && chance(send_percent[j])) begin
          logic [575:0] item;
          item = random_cell();
          item[6:4] = 3'd0;
          port_cell[j] = item;
          port_busy[j] = 1'b1;
          item[6:4] = 3'(EVEN_PORT + j);
          expect_fabric[j].push_back(item);
        end
        if (!hold) begin
          cell_out_valid[j] <= port_busy[j] & chance(send_percent[j] == 100 ? 100 : 70);
          cell_out_last[j] <= port_beat[j];
          cell_out_data[288*j +: 288] <= port_beat[j] ? port_cell[j][575:288] : port_cell[j][287:0];
        end
      end
    end
  end

  // Fabric output sink
  always @(posedge clk) begin
    if (!rst_n) begin
      fab_out_ready <= 1'b0;
    end else begin
      if (fab_out_valid && fab_out_ready) begin
        int source;
        int j;
        source = int'(fab_out_data[6:4]);
        j = source - EVEN_PORT;
        fab_out_count++;
        if (j < 0 || j > 1) begin
          fail($sformatf("fabric cell with source %0d", source));
        end else if (expect_fabric[j].size() == 0) begin
          fail($sformatf("unexpected fabric cell from port %0d", source));
        end else begin
          logic [575:0] wanted;
          wanted = expect_fabric[j].pop_front();
          if (fab_out_data !== wanted) begin
            fail($sformatf("fabric cell from port %0d differs", source));
          end
        end
        if (check_alternation && source == last_source) begin
          alternation_faults++;
        end
        last_source = source;
      end
      fab_out_ready <= chance(fab_ready_percent);
    end
  end

  // Fabric input source
  function automatic logic [575:0] fabric_cell();
    logic [575:0] item;
    int kind;
    item = random_cell();
    kind = $urandom % 100;
    if (kind < 60) begin
      item[3:0] = 4'd0;
      item[9:7] = 3'(EVEN_PORT + ($urandom % 2));
    end else if (kind < 75) begin
      item[3:0] = 4'd1;
      item[9:7] = 3'(EVEN_PORT + ($urandom % 2));
    end else if (kind < 88) begin
      item[3:0] = 4'($urandom % 2);
      item[9:7] = 3'($urandom);
    end else begin
      item[3:0] = 4'(2 + ($urandom % 14));
    end
    return item;
  endfunction

  task automatic expect_outcome(logic [575:0] item);
    int destination;
    destination = int'(item[9:7]);
    if (destination / 2 != PLANE || item[3:0] > 4'd1) begin
      drops_expected++;
    end else if (item[3:0] == 4'd0) begin
      expect_cell[destination % 2].push_back(item);
    end else begin
      expect_config[destination % 2].push_back({item[69:64], item[88:80]});
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      fab_in_valid <= 1'b0;
    end else begin
      if (fab_in_valid && fab_in_ready) begin
        fab_in_count++;
        expect_outcome(fab_in_data);
      end
      if (!(fab_in_valid && !fab_in_ready)) begin
        if (scripted) begin
          if (script.size() != 0) begin
            fab_in_valid <= 1'b1;
            fab_in_data <= script.pop_front();
          end else begin
            fab_in_valid <= 1'b0;
          end
        end else begin
          fab_in_valid <= chance(fab_send_percent);
          fab_in_data <= fabric_cell();
        end
      end
    end
  end

  // Port receivers and register write checks
  logic [287:0] first_beat [2];
  bit           have_first [2];
  logic [14:0]  held_config [2];
  bit           config_waiting [2];

  always @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        cell_in_ready[j] <= 1'b0;
        cfg_ready[j] <= 1'b0;
        have_first[j] = 1'b0;
        config_waiting[j] = 1'b0;
      end else begin
        if (cell_in_valid[j] && cell_in_ready[j]) begin
          if (!have_first[j]) begin
            if (cell_in_last[j]) begin
              fail($sformatf("port %0d first beat has last set", EVEN_PORT + j));
            end
            first_beat[j] = cell_in_data[288*j +: 288];
            have_first[j] = 1'b1;
          end else begin
            logic [575:0] item;
            item = {cell_in_data[288*j +: 288], first_beat[j]};
            have_first[j] = 1'b0;
            cell_in_count[j]++;
            if (!cell_in_last[j]) begin
              fail($sformatf("port %0d second beat without last", EVEN_PORT + j));
            end
            if (expect_cell[j].size() == 0) begin
              fail($sformatf("unexpected cell at port %0d", EVEN_PORT + j));
            end else if (item !== expect_cell[j].pop_front()) begin
              fail($sformatf("cell at port %0d differs", EVEN_PORT + j));
            end
          end
        end
        if (config_waiting[j] && !(cfg_valid[j] && {cfg_addr[6*j +: 6], cfg_data[9*j +: 9]} == held_config[j])) begin
          fail($sformatf("port %0d register write changed before it was taken", EVEN_PORT + j));
        end
        config_waiting[j] = cfg_valid[j] & ~cfg_ready[j];
        held_config[j] = {cfg_addr[6*j +: 6], cfg_data[9*j +: 9]};
        if (cfg_valid[j] && cfg_ready[j]) begin
          config_count[j]++;
          if (expect_config[j].size() == 0) begin
            fail($sformatf("unexpected register write at port %0d", EVEN_PORT + j));
          end else if (held_config[j] !== expect_config[j].pop_front()) begin
            fail($sformatf("register write at port %0d differs", EVEN_PORT + j));
          end
        end
        cell_in_ready[j] <= chance(cell_in_ready_percent[j]);
        cfg_ready[j] <= chance(cfg_ready_percent[j]);
      end
    end
  end

  // Status chain: random port counters and eastern blocks in, each block
  // one edge later out, the western blocks empty
  logic [319:0] sampled_east;
  logic [63:0]  sampled_ports;
  logic [15:0]  sampled_drops;
  bit           sampled_reset;
  bit           sampled_known = 1'b0;
  int           status_checks;

  always @(posedge clk) begin
    sampled_east = status_in;
    sampled_ports = {port_cell_drops[31:16], port_chunk_drops[31:16], port_cell_drops[15:0], port_chunk_drops[15:0]};
    sampled_drops = dut.drop_count;
    sampled_reset = !rst_n;
    sampled_known = !$isunknown(rst_n);
    for (int i = 0; i < 10; i++) begin
      status_in[32*i +: 32] <= $urandom;
    end
    port_chunk_drops <= $urandom;
    port_cell_drops <= $urandom;
  end

  always @(negedge clk) begin
    if (sampled_known) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [79:0] wanted;
        if (sampled_reset || slot < PLANE) begin
          wanted = 80'd0;
        end else if (slot == PLANE) begin
          wanted = {sampled_drops, sampled_ports};
        end else begin
          wanted = sampled_east[80*slot +: 80];
        end
        if (status_out[80*slot +: 80] !== wanted) begin
          fail($sformatf("status block %0d is %h, expected %h", slot, status_out[80*slot +: 80], wanted));
        end
      end
      status_checks++;
    end
  end

  // Helpers
  task automatic settings(int send, int fab_ready, int fab_send, int cell_ready, int config_ready);
    send_percent[0] = send;
    send_percent[1] = send;
    fab_ready_percent = fab_ready;
    fab_send_percent = fab_send;
    cell_in_ready_percent[0] = cell_ready;
    cell_in_ready_percent[1] = cell_ready;
    cfg_ready_percent[0] = config_ready;
    cfg_ready_percent[1] = config_ready;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    settings(0, 100, 0, 100, 100);
    scripted = 1'b0;
    cycles(60);
    for (int j = 0; j < 2; j++) begin
      if (expect_fabric[j].size() != 0) begin
        fail($sformatf("%0d cells of port %0d never reached the fabric", expect_fabric[j].size(), EVEN_PORT + j));
      end
      if (expect_cell[j].size() != 0) begin
        fail($sformatf("%0d cells never reached port %0d", expect_cell[j].size(), EVEN_PORT + j));
      end
      if (expect_config[j].size() != 0) begin
        fail($sformatf("%0d register writes never reached port %0d", expect_config[j].size(), EVEN_PORT + j));
      end
    end
    if (drop_count != 16'(drops_expected)) begin
      fail($sformatf("drop count %0d, expected %0d", drop_count, drops_expected));
    end
  endtask

  // Release core_rst_n; the synchronizer releases the slice two edges later
  task automatic release_reset();
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (rst_n !== 1'b1) begin
      fail("slice not out of reset two edges after core_rst_n");
    end
  endtask

  task automatic clear_scoreboards();
    for (int j = 0; j < 2; j++) begin
      expect_fabric[j].delete();
      expect_cell[j].delete();
      expect_config[j].delete();
    end
    drops_expected = 0;
  endtask

  function automatic logic [575:0] make_cell(int cell_type, int destination);
    logic [575:0] item;
    item = random_cell();
    item[3:0] = 4'(cell_type);
    item[9:7] = 3'(destination);
    return item;
  endfunction

  // Test sequence
  initial begin
    int start;
    int latency;
    int accepted;
    int delivered;
    settings(0, 0, 0, 0, 0);
    scripted = 1'b0;
    check_alternation = 1'b0;
    last_source = -1;
    errors = 0;

    // Reset, then check the first cycle after it
    $display("reset");
    cycles(4);
    release_reset();
    #1;
    if (fab_in_ready !== 1'b0 || cell_out_ready !== 2'b00) begin
      fail("ready in the cycle in which the slice leaves reset");
    end
    @(posedge clk);
    #1;
    if (fab_in_ready !== 1'b1 || cell_out_ready !== 2'b11) begin
      fail("not ready one edge after the slice leaves reset");
    end
    if (fab_out_valid !== 1'b0 || cell_in_valid !== 2'b00 || cfg_valid !== 2'b00 || drop_count !== 16'd0) begin
      fail("outputs not idle after reset");
    end
    if ($isunknown({cell_out_ready, cell_in_valid, cell_in_last, cfg_valid, cfg_addr, cfg_data, fab_out_valid, fab_in_ready, drop_count})) begin
      fail("control output unknown after reset");
    end

    // Random traffic
    $display("random traffic");
    settings(50, 60, 50, 60, 40);
    cycles(4000);
    drain();
    $display("  fabric out %0d, fabric in %0d, cells in %0d/%0d, writes %0d/%0d, drops %0d",
             fab_out_count, fab_in_count, cell_in_count[0], cell_in_count[1],
             config_count[0], config_count[1], drop_count);

    // Both ports saturated
    $display("round robin at full rate");
    settings(100, 100, 0, 100, 100);
    cycles(40);
    start = fab_out_count;
    check_alternation = 1'b1;
    alternation_faults = 0;
    cycles(400);
    check_alternation = 1'b0;
    $display("  %0d cells in 400 cycles, %0d repeats of one port", fab_out_count - start, alternation_faults);
    if (fab_out_count - start < 398 || alternation_faults != 0) begin
      fail("fabric output not alternating at one cell a cycle");
    end
    drain();

    $display("round robin under back-pressure");
    settings(100, 50, 0, 100, 100);
    cycles(40);
    check_alternation = 1'b1;
    alternation_faults = 0;
    cycles(1000);
    check_alternation = 1'b0;
    $display("  %0d repeats of one port", alternation_faults);
    if (alternation_faults != 0) begin
      fail("fabric output not alternating under back-pressure");
    end
    drain();

    // Latency from the last beat to the fabric register
    $display("ingress latency");
    settings(0, 100, 0, 100, 100);
    cycles(10);
    send_percent[0] = 100;
    @(posedge clk);
    send_percent[0] = 0;
    while (!(cell_out_valid[0] && cell_out_ready[0] && cell_out_last[0])) begin
      @(posedge clk);
    end
    latency = 0;
    do begin
      @(posedge clk);
      latency++;
    end while (!fab_out_valid);
    $display("  fabric register loaded %0d edge(s) after the last beat", latency - 1);
    if (latency - 1 != 1) begin
      fail("fabric register not loaded at the edge after the last beat");
    end
    drain();

    // Egress at one cell a cycle
    $display("egress throughput");
    settings(0, 100, 0, 100, 100);
    scripted = 1'b1;
    for (int i = 0; i < 400; i++) begin
      script.push_back(make_cell(0, EVEN_PORT + (i % 2)));
    end
    cycles(5);
    start = fab_in_count;
    cycles(300);
    $display("  %0d cells taken in 300 cycles", fab_in_count - start);
    if (fab_in_count - start < 298) begin
      fail("egress below one cell a cycle");
    end
    cycles(200);
    drain();

    // Queue depth with one port stopped
    $display("queue of a stopped port");
    settings(0, 100, 0, 100, 100);
    cell_in_ready_percent[0] = 0;
    scripted = 1'b1;
    for (int i = 0; i < 8; i++) begin
      script.push_back(make_cell(0, EVEN_PORT));
    end
    start = fab_in_count;
    delivered = cell_in_count[0];
    cycles(40);
    accepted = fab_in_count - start;
    $display("  %0d cells taken, fab_in_ready %0b", accepted, fab_in_ready);
    if (accepted != 5 || fab_in_ready !== 1'b0 || cell_in_count[0] != delivered) begin
      fail("stopped port does not hold three queued cells and two input cells");
    end
    cell_in_ready_percent[0] = 100;
    cycles(40);
    drain();

    // Register writes with cfg_ready held low
    $display("decoder with cfg_ready low");
    settings(0, 100, 0, 100, 100);
    cfg_ready_percent[0] = 0;
    scripted = 1'b1;
    script.push_back(make_cell(1, EVEN_PORT));
    script.push_back(make_cell(1, EVEN_PORT));
    script.push_back(make_cell(0, EVEN_PORT + 1));
    script.push_back(make_cell(0, EVEN_PORT + 1));
    start = cell_in_count[1];
    delivered = config_count[0];
    cycles(100);
    if (cfg_valid[0] !== 1'b1 || fab_in_ready !== 1'b0 || cell_in_count[1] != start || config_count[0] != delivered) begin
      fail("held register write does not stop the input");
    end
    $display("  held: cfg_valid %0b, fab_in_ready %0b, cells at port %0d %0d",
             cfg_valid[0], fab_in_ready, EVEN_PORT + 1, cell_in_count[1] - start);
    cfg_ready_percent[0] = 100;
    cycles(40);
    drain();
    if (cell_in_count[1] - start != 2) begin
      fail("cells behind the held write were not delivered");
    end

    // Reset in mid-traffic
    $display("reset in mid-traffic");
    settings(60, 70, 60, 70, 70);
    cycles(500);
    @(negedge clk);
    core_rst_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) begin
      fail("slice reset not asserted at once");
    end
    cycles(3);
    clear_scoreboards();
    release_reset();
    #1;
    if (fab_out_valid !== 1'b0 || cell_in_valid !== 2'b00 || cfg_valid !== 2'b00 || drop_count !== 16'd0) begin
      fail("outputs not idle after reset in traffic");
    end
    cycles(1000);
    drain();

    $display("status chain checked in %0d cycles", status_checks);
    if (errors == 0) begin
      $display("PASS plane_slice");
    end else begin
      $display("FAIL plane_slice: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("FAIL plane_slice: watchdog");
    $finish;
  end

endmodule
