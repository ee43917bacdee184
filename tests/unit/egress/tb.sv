// Egress core unit testbench

module tb;

  parameter int LANES = 2;

  typedef struct packed {
    logic [31:0] time_in;
    logic [31:0] run;
    logic        first;
    logic        last;
    logic [7:0]  data;
  } stream_byte_t;

  typedef struct {
    int unsigned trib;
    int unsigned fill;
  } run_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         release_n = 1'b0;
  logic         flush = 1'b0;
  logic         discard = 1'b0;
  logic         stop = 1'b0;
  logic         cell_in_valid = 1'b0;
  logic         cell_in_last = 1'b0;
  logic [287:0] cell_in_data = '0;
  logic         cell_in_ready;
  logic [1:0]   egf_wen;
  logic [13:0]  egf_waddr;
  logic [255:0] egf_wdata;
  logic [1:0]   egf_ren;
  logic [13:0]  egf_raddr;
  logic [255:0] egf_rdata;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [4:0]   out_trib;
  logic [5:0]   out_count;
  logic [255:0] out_data;
  logic         cell_drop;

  egress_core #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_n     (release_n),
    .flush         (flush),
    .discard       (discard),
    .stop          (stop),
    .cell_in_valid (cell_in_valid),
    .cell_in_last  (cell_in_last),
    .cell_in_data  (cell_in_data),
    .cell_in_ready (cell_in_ready),
    .egf_wen       (egf_wen),
    .egf_waddr     (egf_waddr),
    .egf_wdata     (egf_wdata),
    .egf_ren       (egf_ren),
    .egf_raddr     (egf_raddr),
    .egf_rdata     (egf_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_trib      (out_trib),
    .out_count     (out_count),
    .out_data      (out_data),
    .cell_drop     (cell_drop),
    .scan_en       (1'b0),
    .scan_in       (1'b0),
    .scan_out      ()
  );

  // Egress memory of two banks of two macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_128x64 u_memory (
        .clk   (clk),
        .wen   (egf_wen[b]),
        .waddr (egf_waddr[7 * b +: 7]),
        .wdata (egf_wdata[128 * b + 64 * h +: 64]),
        .ren   (egf_ren[b]),
        .raddr (egf_raddr[7 * b +: 7]),
        .rdata (egf_rdata[128 * b + 64 * h +: 64])
      );
    end
  end

  always #5 clk = ~clk;

  int unsigned  cycle = 0;
  int unsigned  errors = 0;
  int unsigned  run_serial = 0;

  stream_byte_t expect_q [32][$];
  logic [575:0] pending_cells [$];
  int           pending_type [$];

  int unsigned  gap_percent = 0;
  int unsigned  ready_percent = 100;
  int unsigned  chunks_out = 0;
  int unsigned  short_chunks = 0;
  int unsigned  drops_seen = 0;
  int unsigned  drops_expected = 0;
  int unsigned  cells_taken = 0;
  int           last_bank [32];
  int unsigned  write_cycle [$];
  int unsigned  write_trib [$];
  int unsigned  write_bank [$];
  int unsigned  chunk_cycle [$];
  int unsigned  chunk_size [$];
  int unsigned  chunk_trib [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Build a data cell from runs with random payload bytes
  function automatic logic [575:0] make_cell(input run_t runs [$], input int cell_type);
    logic [575:0] word;
    int unsigned  offset;
    word = '0;
    word[3:0] = 4'(cell_type);
    word[11:10] = 2'(runs.size() - 1);
    offset = 0;
    for (int r = 0; r < runs.size(); r++) begin
      word[12 + 10 * r +: 5] = 5'(runs[r].trib);
      word[12 + 10 * r + 5 +: 5] = 5'(runs[r].fill);
      for (int i = 0; i < runs[r].fill; i++) begin
        word[64 + 8 * (offset + i) +: 8] = 8'($urandom);
      end
      offset += runs[r].fill;
    end
    return word;
  endfunction

  task automatic queue_cell(input run_t runs [$], input int cell_type = 0);
    pending_cells.push_back(make_cell(runs, cell_type));
    pending_type.push_back(cell_type);
  endtask

  // Add a cell's runs to the expected byte streams
  task automatic expect_cell(input logic [575:0] word);
    int unsigned offset;
    int unsigned runs;
    runs = word[11:10] + 1;
    offset = 0;
    for (int r = 0; r < runs; r++) begin
      int unsigned trib;
      int unsigned fill;
      trib = word[12 + 10 * r +: 5];
      fill = word[12 + 10 * r + 5 +: 5];
      for (int i = 0; i < fill; i++) begin
        stream_byte_t entry;
        entry.time_in = cycle;
        entry.run = run_serial;
        entry.first = i == 0;
        entry.last = i == fill - 1;
        entry.data = word[64 + 8 * (offset + i) +: 8];
        expect_q[trib].push_back(entry);
      end
      run_serial++;
      offset += fill;
    end
  endtask

  // Drive cells as two beats with random gaps
  logic [575:0] current_cell;
  int           current_type;
  bit           have_cell = 0;
  bit           second_beat = 0;
  bit           took = 0;
  bit           hold_second = 0;

  always @(posedge clk) begin
    took <= cell_in_valid & cell_in_ready;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      cell_in_valid <= 1'b0;
      have_cell = 0;
      second_beat = 0;
    end else begin
      if (took) begin
        if (second_beat) begin
          have_cell = 0;
          second_beat = 0;
        end else begin
          second_beat = 1;
        end
      end
      if (cell_in_valid && !took) begin
        cell_in_valid <= 1'b1;
      end else begin
        if (!have_cell && pending_cells.size() != 0) begin
          current_cell = pending_cells.pop_front();
          current_type = pending_type.pop_front();
          have_cell = 1;
          second_beat = 0;
        end
        if (have_cell && !(second_beat && hold_second) && ($urandom_range(99) >= gap_percent)) begin
          cell_in_valid <= 1'b1;
          cell_in_last <= second_beat;
          cell_in_data <= second_beat ? current_cell[575:288] : current_cell[287:0];
        end else begin
          cell_in_valid <= 1'b0;
        end
      end
    end
  end

  // Output ready pattern
  always @(negedge clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // Accepted cells feed the model
  // A cell whose header was kept is counted at its second beat if its type
  // is reserved or a flush came while it was in progress.
  bit header_kept = 0;
  bit bad_pending = 0;
  bit flush_met = 0;

  always @(posedge clk) begin
    if (rst_n && cell_in_valid && cell_in_ready && cell_in_last) begin
      if (header_kept && (bad_pending || flush_met || flush)) begin
        drops_expected++;
      end
      header_kept = 0;
      bad_pending = 0;
      flush_met = 0;
    end
    if (rst_n && flush) begin
      flush_met = header_kept;
      for (int t = 0; t < 32; t++) begin
        expect_q[t].delete();
      end
    end
    if (rst_n && cell_in_valid && cell_in_ready && !cell_in_last) begin
      cells_taken++;
      if (discard || flush) begin
        drops_expected++;
      end else begin
        header_kept = 1;
        if (current_type != 0) begin
          bad_pending = 1;
        end else begin
          expect_cell(current_cell);
        end
      end
    end
    if (rst_n && cell_drop) begin
      drops_seen++;
    end
  end

  // Memory port checks and the bank sequence of each tributary
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (egf_wen[b] && egf_ren[b] && egf_waddr[7 * b +: 7] == egf_raddr[7 * b +: 7]) begin
          fail($sformatf("read and write of bank %0d row %0d in one cycle", b, egf_raddr[7 * b +: 7]));
        end
      end
      if (egf_wen == 2'b11 && egf_waddr[6:2] == egf_waddr[13:9]) begin
        for (int b = 0; b < 2; b++) begin
          write_cycle.push_back(cycle);
          write_trib.push_back(egf_waddr[7 * b + 2 +: 5]);
          write_bank.push_back(b);
        end
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (egf_wen[b]) begin
            int unsigned trib;
            trib = egf_waddr[7 * b + 2 +: 5];
            if (last_bank[trib] == b) begin
              fail($sformatf("tributary %0d wrote bank %0d twice in a row", trib, b));
            end
            last_bank[trib] = b;
            write_cycle.push_back(cycle);
            write_trib.push_back(trib);
            write_bank.push_back(b);
          end
        end
      end
    end
  end

  // Check byte streams, zero fill and the short chunk rule
  always @(posedge clk) begin
    if (rst_n && stop && out_valid) begin
      fail("out_valid while stopped");
    end
    if (rst_n && out_valid && out_ready) begin
      int unsigned count;
      int unsigned trib;
      int unsigned oldest;
      int unsigned whole_runs;
      bit          open_run;
      count = out_count;
      trib = out_trib;
      chunks_out++;
      chunk_cycle.push_back(cycle);
      chunk_size.push_back(count);
      chunk_trib.push_back(trib);
      if (count == 0 || count > 32) begin
        fail($sformatf("chunk count %0d", count));
      end else if (expect_q[trib].size() < count) begin
        fail($sformatf("tributary %0d sent %0d bytes, only %0d expected", trib, count, expect_q[trib].size()));
        expect_q[trib].delete();
      end else begin
        oldest = expect_q[trib][0].time_in;
        whole_runs = 0;
        open_run = 0;
        for (int i = 0; i < count; i++) begin
          stream_byte_t entry;
          entry = expect_q[trib].pop_front();
          if (entry.data != out_data[8 * i +: 8]) begin
            fail($sformatf("tributary %0d byte %0d is %02x, expected %02x", trib, i, out_data[8 * i +: 8], entry.data));
          end
          if (entry.first) begin
            open_run = 1;
          end
          if (entry.last && open_run) begin
            whole_runs++;
          end
        end
        if (count < 32) begin
          short_chunks++;
          if (cycle - oldest < 64 && whole_runs < 8) begin
            fail($sformatf("short chunk of %0d bytes on tributary %0d after %0d cycles with %0d whole runs", count, trib, cycle - oldest, whole_runs));
          end
        end
      end
      for (int i = 32; i > 0; i--) begin
        if (i > count && out_data[8 * (i - 1) +: 8] != 8'd0) begin
          fail($sformatf("byte %0d beyond count %0d is not zero", i - 1, count));
        end
      end
    end
  end

  task automatic step(input int n = 1);
    repeat (n) @(posedge clk);
  endtask

  // Release the reset as its synchronizer does, release_n one edge ahead of rst_n
  task automatic release_reset();
    if (cell_in_ready !== 1'b0) begin
      fail("cell_in_ready is high in reset");
    end
    @(posedge clk);
    #1;
    release_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (cell_in_ready !== 1'b1) begin
      fail("cell_in_ready did not rise with release_n");
    end
    header_kept = 0;
    bad_pending = 0;
    flush_met = 0;
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    release_n = 1'b0;
    flush = 1'b0;
    discard = 1'b0;
    stop = 1'b0;
    gap_percent = 0;
    ready_percent = 100;
    pending_cells.delete();
    pending_type.delete();
    for (int t = 0; t < 32; t++) begin
      expect_q[t].delete();
      last_bank[t] = -1;
    end
    step(4);
    release_reset();
    chunks_out = 0;
    short_chunks = 0;
    drops_seen = 0;
    drops_expected = 0;
    cells_taken = 0;
    write_cycle.delete();
    write_trib.delete();
    write_bank.delete();
    chunk_cycle.delete();
    chunk_size.delete();
    chunk_trib.delete();
  endtask

  function automatic int unsigned bytes_expected();
    int unsigned total;
    total = 0;
    for (int t = 0; t < 32; t++) begin
      total += expect_q[t].size();
    end
    return total;
  endfunction

  // Wait until every expected byte has left
  task automatic drain(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((pending_cells.size() != 0 || have_cell || bytes_expected() != 0) && waited < limit) begin
      step();
      waited++;
    end
    step(8);
    if (bytes_expected() != 0) begin
      fail($sformatf("%0d bytes never left", bytes_expected()));
    end
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d cells dropped, %0d expected", drops_seen, drops_expected));
    end
  endtask

  // Pack chunks into cells of at most four runs and 64 bytes
  task automatic queue_chunk_list(input int unsigned tribs [$], input int unsigned sizes [$]);
    run_t        runs [$];
    int unsigned bytes;
    bytes = 0;
    foreach (sizes[c]) begin
      run_t        pieces [$];
      int unsigned size;
      size = sizes[c];
      pieces.push_back('{tribs[c], size > 16 ? 16 : size});
      if (size > 16) begin
        pieces.push_back('{tribs[c], size - 16});
      end
      if (runs.size() + pieces.size() > 4 || bytes + size > 64) begin
        queue_cell(runs);
        runs.delete();
        bytes = 0;
      end
      foreach (pieces[p]) begin
        runs.push_back(pieces[p]);
      end
      bytes += size;
    end
    if (runs.size() != 0) begin
      queue_cell(runs);
    end
  endtask

  task automatic queue_chunks(input int unsigned trib, input int unsigned sizes [$]);
    int unsigned tribs [$];
    foreach (sizes[c]) begin
      tribs.push_back(trib);
    end
    queue_chunk_list(tribs, sizes);
  endtask

  // Byte rate on the output between two chunks, in Gb/s at 1.35 GHz
  function automatic real gbps(input int unsigned first, input int unsigned last);
    int unsigned bytes;
    bytes = 0;
    for (int i = first; i < last; i++) begin
      bytes += chunk_size[i];
    end
    return real'(bytes) * 8.0 * 1.35 / real'(chunk_cycle[last] - chunk_cycle[first]);
  endfunction

  // One 31-byte chunk, then 32-byte chunks, into one tributary
  task automatic test_stream();
    int unsigned sizes [$];
    int unsigned first;
    int unsigned last;
    real         rate;
    $display("test stream: 31 then 32-byte chunks into tributary 3");
    reset_all();
    sizes.push_back(31);
    repeat (599) sizes.push_back(32);
    queue_chunks(3, sizes);
    drain(5000);
    if (chunk_size.size() < 500) begin
      fail($sformatf("only %0d chunks", chunk_size.size()));
    end else begin
      for (int i = 0; i < chunk_size.size() - 1; i++) begin
        if (chunk_size[i] != 32) begin
          fail($sformatf("chunk %0d has %0d bytes", i, chunk_size[i]));
        end
      end
      first = chunk_cycle[50];
      last = chunk_cycle[550];
      rate = 500.0 / real'(last - first);
      $display("  %0d chunks, %0.3f chunks a core cycle (%0.2f cycles a chunk) in steady state", chunk_size.size(), rate, 1.0 / rate);
      $display("FIGURE chunks_per_cycle %0.3f", rate);
      if (LANES > 1 && rate < 1.0 / 1.64) begin
        fail("below one chunk per 1.64 cycles");
      end
      if (rate < 0.48) begin
        fail("below one run a cycle");
      end
    end
  endtask

  // 31-byte chunks into one tributary
  task automatic test_stream31();
    int unsigned sizes [$];
    real         rate;
    $display("test stream31: 31-byte chunks into tributary 30");
    reset_all();
    repeat (600) sizes.push_back(31);
    queue_chunks(30, sizes);
    drain(5000);
    rate = gbps(50, 550);
    $display("  %0d chunks, %0.1f Gb/s in steady state", chunk_size.size(), rate);
    $display("FIGURE stream31_gbps %0.1f", rate);
    for (int i = 0; i < chunk_size.size() - 1; i++) begin
      if (chunk_size[i] != 32) begin
        fail($sformatf("chunk %0d has %0d bytes", i, chunk_size[i]));
      end
    end
    if (rate < (LANES > 1 ? 211.0 : 100.0)) begin
      fail("stream of 31-byte chunks below the port rate");
    end
  endtask

  // 8-byte chunks on one tributary beside 32-byte chunks on another
  task automatic test_mix();
    int unsigned sizes [$];
    int unsigned tribs [$];
    real         rate;
    $display("test mix: 8-byte chunks on tributary 1, 32-byte chunks on tributary 2");
    reset_all();
    repeat (500) begin
      tribs.push_back(1);
      sizes.push_back(8);
      tribs.push_back(2);
      sizes.push_back(32);
    end
    queue_chunk_list(tribs, sizes);
    drain(8000);
    rate = gbps(50, chunk_size.size() - 20);
    $display("  %0d chunks, %0.1f Gb/s in steady state", chunk_size.size(), rate);
    $display("FIGURE mix_gbps %0.1f", rate);
    for (int i = 0; i < chunk_size.size() - 4; i++) begin
      if (chunk_size[i] != 32) begin
        fail($sformatf("chunk %0d of tributary %0d has %0d bytes", i, chunk_trib[i], chunk_size[i]));
      end
    end
    if (rate < (LANES > 1 ? 211.0 : 100.0)) begin
      fail("mix below the port rate");
    end
  endtask

  // The same stream with the line side draining at 850 MHz, or 425 MHz with one lane
  task automatic test_line_rate();
    int unsigned sizes [$];
    real         rate;
    reset_all();
    ready_percent = LANES > 1 ? 63 : 31;
    $display("test line rate: 32-byte chunks, ready %0d percent of cycles", ready_percent);
    repeat (400) sizes.push_back(32);
    queue_chunks(12, sizes);
    drain(5000);
    rate = 300.0 / real'(chunk_cycle[350] - chunk_cycle[50]);
    $display("  %0d chunks, %0.3f chunks a core cycle", chunk_size.size(), rate);
    if (rate < real'(ready_percent - 8) / 100.0) begin
      fail("joiner does not keep up with the line side");
    end
  endtask

  // Eight one-byte runs fill all slots and leave as one short chunk
  task automatic test_one_byte();
    run_t runs [$];
    int unsigned start;
    $display("test one byte: eight one-byte runs into tributary 7");
    reset_all();
    runs = '{'{7, 1}, '{7, 1}, '{7, 1}, '{7, 1}};
    queue_cell(runs);
    queue_cell(runs);
    start = cycle;
    drain(200);
    if (chunk_size.size() != 1 || chunk_size[0] != 8) begin
      fail($sformatf("expected one chunk of 8 bytes, saw %0d chunks", chunk_size.size()));
    end else begin
      $display("  chunk of 8 bytes after %0d cycles", chunk_cycle[0] - start);
      if (chunk_cycle[0] - start >= 64) begin
        fail("short chunk waited for the timer");
      end
    end
  endtask

  // A lone run leaves once its oldest byte has waited 64 cycles
  task automatic test_timer();
    run_t runs [$];
    int unsigned start;
    $display("test timer: one 5-byte run into tributary 9, one 20-byte chunk into tributary 10");
    reset_all();
    runs = '{'{9, 5}, '{10, 16}, '{10, 4}};
    queue_cell(runs);
    start = cycle;
    drain(300);
    if (chunk_size.size() != 2) begin
      fail($sformatf("expected two chunks, saw %0d", chunk_size.size()));
    end else begin
      $display("  chunks of %0d and %0d bytes after %0d and %0d cycles", chunk_size[0], chunk_size[1], chunk_cycle[0] - start, chunk_cycle[1] - start);
      if (chunk_cycle[1] - start > 90) begin
        fail("short chunk held too long");
      end
    end
  endtask

  // Check that a bank conflict delays the second run and one tributary takes both banks
  task automatic test_banks();
    run_t runs [$];
    $display("test banks: conflict, no conflict and two runs of one tributary");
    reset_all();
    runs = '{'{20, 4}, '{21, 4}};
    queue_cell(runs);
    runs = '{'{20, 4}, '{22, 4}};
    queue_cell(runs);
    runs = '{'{23, 4}, '{23, 4}};
    queue_cell(runs);
    drain(300);
    for (int i = 0; i < write_cycle.size(); i++) begin
      $display("  cycle %0d bank %0d tributary %0d", write_cycle[i], write_bank[i], write_trib[i]);
    end
    if (write_cycle.size() != 6) begin
      fail($sformatf("expected 6 writes, saw %0d", write_cycle.size()));
    end else begin
      if (write_trib[0] != 20 || write_trib[1] != 21 || write_cycle[1] != write_cycle[0] + 1 || write_bank[0] != write_bank[1]) begin
        fail("conflicting runs not written one cycle apart in order");
      end
      if (LANES > 1 && (write_cycle[2] != write_cycle[3] || write_bank[2] == write_bank[3])) begin
        fail("runs of different banks not written together");
      end
      if (LANES > 1 && (write_cycle[4] != write_cycle[5] || write_trib[4] != 23 || write_trib[5] != 23)) begin
        fail("two runs of one tributary not written together");
      end
    end
  endtask

  // Random cells over all tributaries
  task automatic queue_random(input int unsigned cells, input int unsigned tribs, input int unsigned small_percent);
    repeat (cells) begin
      run_t        runs [$];
      int unsigned bytes;
      int unsigned count;
      count = $urandom_range(4, 1);
      bytes = 0;
      for (int r = 0; r < count; r++) begin
        int unsigned fill;
        fill = ($urandom_range(99) < small_percent) ? $urandom_range(8, 1) : $urandom_range(16, 12);
        if (bytes + fill <= 64) begin
          runs.push_back('{$urandom_range(tribs - 1), fill});
          bytes += fill;
        end
      end
      queue_cell(runs, ($urandom_range(99) < 2) ? 1 : 0);
    end
  endtask

  task automatic test_random();
    $display("test random: mixed runs over 32 tributaries, gaps, ready and stop");
    reset_all();
    gap_percent = 20;
    ready_percent = 70;
    queue_random(1500, 32, 30);
    fork
      begin
        repeat (12) begin
          step($urandom_range(300, 100));
          @(negedge clk);
          stop = 1'b1;
          step($urandom_range(40, 5));
          @(negedge clk);
          stop = 1'b0;
        end
      end
      begin
        repeat (20) begin
          step($urandom_range(200, 50));
          @(negedge clk);
          discard = 1'b1;
          step($urandom_range(6, 1));
          @(negedge clk);
          discard = 1'b0;
        end
      end
    join_none
    drain(30000);
    disable fork;
    $display("  %0d cells, %0d chunks, %0d short, %0d dropped", cells_taken, chunks_out, short_chunks, drops_seen);
  endtask

  // Few tributaries with small runs, so chunks gather many slots
  task automatic test_small();
    $display("test small: small runs over four tributaries");
    reset_all();
    ready_percent = 90;
    queue_random(800, 4, 80);
    drain(20000);
    $display("  %0d cells, %0d chunks, %0d short", cells_taken, chunks_out, short_chunks);
  endtask

  // Line reset in mid-traffic
  task automatic test_flush();
    $display("test flush: line reset in mid-traffic");
    reset_all();
    gap_percent = 10;
    ready_percent = 80;
    queue_random(600, 32, 30);
    step(400);
    @(negedge clk);
    flush = 1'b1;
    discard = 1'b1;
    step(12);
    @(negedge clk);
    flush = 1'b0;
    discard = 1'b0;
    step(300);
    @(negedge clk);
    flush = 1'b1;
    step(1);
    @(negedge clk);
    flush = 1'b0;
    drain(20000);
    $display("  %0d cells, %0d chunks, %0d dropped", cells_taken, chunks_out, drops_seen);
  endtask

  // A flush between the beats of a kept cell drops it and counts it
  task automatic test_flush_cell();
    run_t runs [$];
    $display("test flush cell: flush before and at the second beat of a cell");
    reset_all();
    runs = '{'{5, 16}, '{6, 12}};
    for (int at_beat = 0; at_beat < 2; at_beat++) begin
      hold_second = 1;
      queue_cell(runs);
      while (!second_beat) begin
        step();
      end
      step(2);
      @(negedge clk);
      flush = 1'b1;
      if (at_beat) begin
        hold_second = 0;
        while (second_beat) begin
          step();
        end
      end else begin
        step(1);
      end
      @(negedge clk);
      flush = 1'b0;
      hold_second = 0;
      drain(200);
      if (drops_seen != at_beat + 1 || chunks_out != 0) begin
        fail($sformatf("flush %s the second beat: %0d drops and %0d chunks, expected %0d and 0",
                       at_beat ? "at" : "before", drops_seen, chunks_out, at_beat + 1));
      end
    end

    // The next cell is kept
    queue_cell(runs);
    drain(200);
    if (drops_seen != 2 || chunks_out == 0) begin
      fail($sformatf("cell after the flushes: %0d drops and %0d chunks", drops_seen, chunks_out));
    end
  endtask

  // Core reset in mid-traffic, with a beat offered in the first cycle after it
  task automatic test_reset();
    bit taken_first;
    $display("test reset: core reset in mid-traffic");
    reset_all();
    ready_percent = 80;
    queue_random(500, 32, 30);
    step(300);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    release_n = 1'b0;
    for (int t = 0; t < 32; t++) begin
      expect_q[t].delete();
      last_bank[t] = -1;
    end
    step(2);
    release_reset();
    drops_seen = 0;
    drops_expected = 0;
    @(posedge clk);
    taken_first = cell_in_valid & cell_in_ready;
    if (!taken_first) begin
      fail("no beat taken in the first cycle after reset");
    end
    drain(20000);
    $display("  first beat after reset taken: %0d, %0d chunks", taken_first, chunks_out);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    $display("egress core unit test, LANES %0d, test %s", LANES, test_name);
    if (test_name == "all" || test_name == "stream") test_stream();
    if (test_name == "all" || test_name == "stream31") test_stream31();
    if (test_name == "all" || test_name == "mix") test_mix();
    if (test_name == "all" || test_name == "line_rate") test_line_rate();
    if (test_name == "all" || test_name == "one_byte") test_one_byte();
    if (test_name == "all" || test_name == "timer") test_timer();
    if (test_name == "all" || test_name == "banks") test_banks();
    if (test_name == "all" || test_name == "small") test_small();
    if (test_name == "all" || test_name == "random") test_random();
    if (test_name == "all" || test_name == "flush") test_flush();
    if (test_name == "all" || test_name == "flush_cell") test_flush_cell();
    if (test_name == "all" || test_name == "reset") test_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
