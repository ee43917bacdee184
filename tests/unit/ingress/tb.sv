// Ingress core unit testbench

`timescale 1ns/1ps

module tb #(
  parameter int LANES = 2
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [4:0]   in_trib = '0;
  logic [5:0]   in_count = '0;
  logic [255:0] in_data = '0;
  logic [31:0]  map_valid = '0;
  logic [95:0]  map_dest = '0;
  logic [159:0] map_etrib = '0;
  logic [255:0] dest_members = '0;
  logic [31:0]  trib_hold;
  logic [31:0]  trib_staged;
  logic         chunk_drop;
  logic         stg_wen;
  logic [6:0]   stg_waddr;
  logic [255:0] stg_wdata;
  logic         stg_ren;
  logic [6:0]   stg_raddr;
  logic [255:0] stg_rdata;
  logic         cell_out_valid;
  logic         cell_out_last;
  logic [287:0] cell_out_data;
  logic         cell_out_ready = 1'b1;

  always #0.370 clk = ~clk;

  ingress_core #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_trib        (in_trib),
    .in_count       (in_count),
    .in_data        (in_data),
    .map_valid      (map_valid),
    .map_dest       (map_dest),
    .map_etrib      (map_etrib),
    .dest_members   (dest_members),
    .trib_hold      (trib_hold),
    .trib_staged    (trib_staged),
    .chunk_drop     (chunk_drop),
    .stg_wen        (stg_wen),
    .stg_waddr      (stg_waddr),
    .stg_wdata      (stg_wdata),
    .stg_ren        (stg_ren),
    .stg_raddr      (stg_raddr),
    .stg_rdata      (stg_rdata),
    .cell_out_valid (cell_out_valid),
    .cell_out_last  (cell_out_last),
    .cell_out_data  (cell_out_data),
    .cell_out_ready (cell_out_ready),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       ()
  );

  // Staging memory: four macros side by side
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk   (clk),
      .wen   (stg_wen),
      .waddr (stg_waddr),
      .wdata (stg_wdata[64*m +: 64]),
      .ren   (stg_ren),
      .raddr (stg_raddr),
      .rdata (stg_rdata[64*m +: 64])
    );
  end

  // Bench state

  typedef struct {
    int            trib;
    int            count;
    logic [255:0]  data;
    int            dest;
  } chunk_t;

  int      cycle = 0;
  int      errors = 0;
  int      seed = 1;
  chunk_t  drive_queue [$];
  int      drive_gap = 0;
  int      ready_low = 0;
  int      drops_seen = 0;
  int      cells_seen = 0;
  logic [575:0] cells [$];
  int      cell_time [$];
  logic [287:0] first_beat;
  logic    in_cell = 1'b0;
  logic    flush_seen = 1'b0;
  int      first_beat_time;
  int      read_time [$];

  // Scoreboard of chunks by tributary, for tests with a fixed map
  logic    scoreboard = 1'b0;
  chunk_t  expected [32][$];
  int      expected_drops = 0;
  int      full_cells = 0;
  int      max_first_latency = 0;
  int      max_last_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Port control model with the held remap

  logic        pending = 1'b0;
  int          pending_trib = 0;
  logic [8:0]  pending_entry = '0;
  int          pending_age = 0;

  assign trib_hold = pending ? (32'd1 << pending_trib) : 32'd0;

  task automatic apply_entry(input int t, input logic [8:0] entry);
    map_valid[t] <= entry[8];
    map_dest[3*t +: 3] <= entry[2:0];
    map_etrib[5*t +: 5] <= entry[7:3];
    for (int d = 0; d < 8; d++) begin
      dest_members[32*d + t] <= entry[8] && entry[2:0] == 3'(d);
    end
  endtask

  always @(posedge clk) begin
    if (pending) begin
      if (pending_age >= 1 && !trib_staged[pending_trib]) begin
        apply_entry(pending_trib, pending_entry);
        pending <= 1'b0;
      end else begin
        pending_age <= pending_age + 1;
      end
    end
  end

  // Write after the chunks sent so far are staged, as the case orders them
  task automatic map_write(input int t, input logic [8:0] entry);
    while (drive_queue.size() != 0 || in_valid) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    map_write_now(t, entry);
  endtask

  task automatic map_write_now(input int t, input logic [8:0] entry);
    while (pending) begin
      @(posedge clk);
    end
    pending <= 1'b1;
    pending_trib <= t;
    pending_entry <= entry;
    pending_age <= 0;
    @(posedge clk);
  endtask

  function automatic logic [8:0] entry_of(input int dest, input int etrib);
    return {1'b1, 5'(etrib), 3'(dest)};
  endfunction

  // Crossing FIFO read side

  always @(posedge clk) begin
    logic held;
    held = in_valid && !in_ready;
    if (in_valid && in_ready && drive_queue.size() > 0) begin
      void'(drive_queue.pop_front());
    end
    if (drive_queue.size() > 0 && (held || ($urandom % 100) >= drive_gap)) begin
      in_valid <= 1'b1;
      in_trib <= 5'(drive_queue[0].trib);
      in_count <= 6'(drive_queue[0].count);
      in_data <= drive_queue[0].data;
    end else begin
      in_valid <= 1'b0;
    end
  end

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic send(input int t, input int count, input logic [255:0] data);
    chunk_t c;
    c.trib = t;
    c.count = count;
    c.data = data;
    c.dest = -1;
    drive_queue.push_back(c);
    if (scoreboard) begin
      if (map_valid[t] && count >= 1 && count <= 32) begin
        expected[t].push_back(c);
      end else begin
        expected_drops++;
      end
    end
  endtask

  // Output monitor

  always @(posedge clk) begin
    cell_out_ready <= ($urandom % 100) >= ready_low;
  end

  always @(posedge clk) begin
    if (rst_n && chunk_drop) begin
      drops_seen <= drops_seen + 1;
    end
    if (rst_n && stg_ren) begin
      read_time.push_back(cycle);
    end
    // Note the destination under which each chunk is staged
    if (rst_n && stg_wen && scoreboard) begin
      int t;
      int k;
      t = int'(stg_waddr[6:2]);
      k = 0;
      while (k < expected[t].size() && expected[t][k].dest >= 0) begin
        k++;
      end
      if (k == expected[t].size()) begin
        fail($sformatf("staging write of tributary %0d with nothing sent", t));
      end else begin
        expected[t][k].dest = int'(map_dest[3*t +: 3]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && flush && flush_seen && cell_out_valid && !(cell_out_last && in_cell)) begin
      fail("cell_out_valid during a flush without a started cell");
    end
    if (rst_n && cell_out_valid && cell_out_ready) begin
      if (!cell_out_last) begin
        if (in_cell) begin
          fail("first beat while a cell is open");
        end
        first_beat = cell_out_data;
        first_beat_time = cycle;
        in_cell = 1'b1;
      end else begin
        if (!in_cell) begin
          fail("second beat without a first");
        end
        in_cell = 1'b0;
        cells.push_back({cell_out_data, first_beat});
        cell_time.push_back(first_beat_time);
        cells_seen++;
        check_format({cell_out_data, first_beat});
        if (scoreboard) begin
          check_runs({cell_out_data, first_beat}, first_beat_time, cycle);
        end
      end
    end
  end

  // Hold valid and data until the transfer
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [288:0] last_beat;

  always @(posedge clk) begin
    if (rst_n && last_valid && !last_ready && !flush) begin
      if (!cell_out_valid || {cell_out_last, cell_out_data} != last_beat) begin
        fail("cell_out changed before its transfer");
      end
    end
    flush_seen <= flush;
    last_valid <= cell_out_valid;
    last_ready <= cell_out_ready;
    last_beat <= {cell_out_last, cell_out_data};
  end

  // Cell checks

  function automatic int fill_of(input logic [575:0] word, input int r);
    return int'(word[12 + 10*r + 5 +: 5]);
  endfunction

  function automatic int etrib_of(input logic [575:0] word, input int r);
    return int'(word[12 + 10*r +: 5]);
  endfunction

  task automatic check_format(input logic [575:0] word);
    int runs;
    int total;
    runs = int'(word[11:10]) + 1;
    total = 0;
    if (word[3:0] != 4'd0 || word[6:4] != 3'd0 || word[63:52] != 12'd0) begin
      fail($sformatf("header type, src or reserved bits set: %h", word[63:0]));
    end
    for (int r = 0; r < 4; r++) begin
      if (r < runs) begin
        if (fill_of(word, r) < 1 || fill_of(word, r) > 16) begin
          fail($sformatf("run %0d fill %0d", r, fill_of(word, r)));
        end
        total += fill_of(word, r);
      end else if (word[12 + 10*r +: 10] != 10'd0) begin
        fail($sformatf("field of unused run %0d set", r));
      end
    end
    if (total > 64) begin
      fail($sformatf("cell holds %0d bytes", total));
    end
    for (int b = total; b < 64; b++) begin
      if (word[64 + 8*b +: 8] != 8'd0) begin
        fail($sformatf("payload byte %0d beyond the runs is %h", b, word[64 + 8*b +: 8]));
        break;
      end
    end
  endtask

  // Each run continues its tributary's byte stream, both runs of a chunk in one cell
  task automatic check_runs(input logic [575:0] word, input int beat0, input int beat1);
    int runs;
    int offset;
    int second_trib;
    int second_fill;
    logic [127:0] second_bytes;
    int chunks;
    int total;
    runs = int'(word[11:10]) + 1;
    offset = 0;
    second_trib = -1;
    chunks = 0;
    total = 0;
    for (int r = 0; r < runs; r++) begin
      int t;
      int fill;
      t = etrib_of(word, r);
      fill = fill_of(word, r);
      total += fill;
      if (second_trib >= 0) begin
        if (t != second_trib || fill != second_fill) begin
          fail($sformatf("run %0d is tributary %0d fill %0d, expected the second run of tributary %0d fill %0d",
                         r, t, fill, second_trib, second_fill));
        end
        for (int b = 0; b < fill; b++) begin
          if (word[64 + 8*(offset + b) +: 8] != second_bytes[8*b +: 8]) begin
            fail($sformatf("tributary %0d second run byte %0d differs", t, b));
            break;
          end
        end
        second_trib = -1;
      end else if (expected[t].size() == 0) begin
        fail($sformatf("run %0d of tributary %0d with nothing sent", r, t));
      end else begin
        chunk_t c;
        int first_fill;
        c = expected[t].pop_front();
        chunks++;
        first_fill = c.count > 16 ? 16 : c.count;
        if (fill != first_fill) begin
          fail($sformatf("tributary %0d run fill %0d, expected %0d", t, fill, first_fill));
        end
        if (int'(word[9:7]) != c.dest) begin
          fail($sformatf("tributary %0d in a cell for %0d, staged for %0d", t, word[9:7], c.dest));
        end
        for (int b = 0; b < fill; b++) begin
          if (word[64 + 8*(offset + b) +: 8] != c.data[8*b +: 8]) begin
            fail($sformatf("tributary %0d byte %0d differs", t, b));
            break;
          end
        end
        if (c.count > 16) begin
          second_trib = t;
          second_fill = c.count - 16;
          second_bytes = c.data[255:128];
        end
      end
      offset += fill;
    end
    if (second_trib >= 0) begin
      fail($sformatf("chunk of tributary %0d split across cells", second_trib));
    end
    if (total == 64) begin
      full_cells++;
    end
    // Latency from the staging read of the first and last chunk of the cell
    if (read_time.size() >= chunks && chunks > 0) begin
      int first_read;
      int last_read;
      first_read = read_time[0];
      last_read = read_time[chunks - 1];
      for (int i = 0; i < chunks; i++) begin
        void'(read_time.pop_front());
      end
      if (ready_low == 0) begin
        if (beat0 - first_read > max_first_latency) begin
          max_first_latency = beat0 - first_read;
        end
        if (beat1 - last_read > max_last_latency) begin
          max_last_latency = beat1 - last_read;
        end
      end
    end
  endtask

  // Reset and drain

  task automatic reset_all();
    rst_n <= 1'b0;
    flush <= 1'b0;
    drive_queue.delete();
    map_valid <= '0;
    map_dest <= '0;
    map_etrib <= '0;
    dest_members <= '0;
    pending <= 1'b0;
    repeat (4) @(posedge clk);
    // Check the control outputs are known once reset has acted
    if ($isunknown({in_ready, trib_staged, chunk_drop, stg_wen, stg_waddr, stg_ren, stg_raddr,
                    cell_out_valid, cell_out_last})) begin
      fail("a control output is unknown in reset");
    end
    rst_n <= 1'b1;
    cells.delete();
    cell_time.delete();
    read_time.delete();
    in_cell = 1'b0;
    drops_seen = 0;
    expected_drops = 0;
    full_cells = 0;
    max_first_latency = 0;
    max_last_latency = 0;
    for (int t = 0; t < 32; t++) begin
      expected[t].delete();
    end
    @(posedge clk);
  endtask

  // Wait until the queue is empty, nothing is staged and the pipeline is quiet
  task automatic drain(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (drive_queue.size() == 0 && !in_valid && trib_staged == '0 && !pending && !cell_out_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail("drain did not finish");
    end
  endtask

  task automatic check_empty();
    for (int t = 0; t < 32; t++) begin
      if (expected[t].size() != 0) begin
        fail($sformatf("tributary %0d has %0d chunks that never left", t, expected[t].size()));
      end
    end
    if (drops_seen != expected_drops) begin
      fail($sformatf("%0d chunks dropped, expected %0d", drops_seen, expected_drops));
    end
  endtask

  // Directed cases with the reference model's cells

  // Run a case file and compare the cells at each wait
  task automatic run_case(input string name);
    int in_file;
    int exp_file;
    string line;
    string op;
    logic [575:0] exp_cells [$];
    int exp_total [$];
    int exp_drops [$];
    int waits;
    int code;
    int a;
    int b;
    int c;
    logic [575:0] wide;
    logic [255:0] data;

    in_file = $fopen({"tests/cases/", name, ".in"}, "r");
    exp_file = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      fail({"cannot open case ", name});
      return;
    end
    while ($fgets(line, exp_file) > 0) begin
      if (line.substr(0, 4) == "cell ") begin
        code = $sscanf(line, "cell %h", wide);
        exp_cells.push_back(wide);
      end else if (line.substr(0, 4) == "wait ") begin
        code = $sscanf(line, "wait %d %d", a, b);
        exp_total.push_back(a);
        exp_drops.push_back(b);
      end
    end
    $fclose(exp_file);

    reset_all();
    waits = 0;
    while (1) begin
      int more;
      more = $fgets(line, in_file);
      op = "";
      if (more > 0) begin
        code = $sscanf(line, "%s", op);
      end else begin
        op = "wait";
      end
      if (op == "map") begin
        code = $sscanf(line, "map %d %d %d", a, b, c);
        map_write(a, entry_of(b, c));
      end else if (op == "unmap") begin
        code = $sscanf(line, "unmap %d", a);
        map_write(a, 9'd0);
      end else if (op == "chunk") begin
        code = $sscanf(line, "chunk %d %d %h", a, b, data);
        send(a, b, data);
      end else if (op == "gap") begin
        code = $sscanf(line, "gap %d", a);
        while (drive_queue.size() != 0) begin
          @(posedge clk);
        end
        repeat (a * 1588 / 1000) @(posedge clk);
      end else if (op == "wait") begin
        drain(5000);
        if (waits >= exp_total.size()) begin
          fail($sformatf("%s: more waits than expected", name));
        end else begin
          if (cells.size() != exp_total[waits]) begin
            fail($sformatf("%s wait %0d: %0d cells, expected %0d", name, waits, cells.size(), exp_total[waits]));
          end
          if (drops_seen != exp_drops[waits]) begin
            fail($sformatf("%s wait %0d: %0d drops, expected %0d", name, waits, drops_seen, exp_drops[waits]));
          end
        end
        waits++;
      end
      if (more <= 0) begin
        break;
      end
    end
    $fclose(in_file);

    for (int i = 0; i < cells.size() && i < exp_cells.size(); i++) begin
      if (cells[i] !== exp_cells[i]) begin
        fail($sformatf("%s cell %0d:\n  got      %h\n  expected %h", name, i, cells[i], exp_cells[i]));
      end
    end
    if (cells.size() != exp_cells.size()) begin
      fail($sformatf("%s: %0d cells, expected %0d", name, cells.size(), exp_cells.size()));
    end
    $display("case %s: %0d cells, %0d drops, %0d waits", name, cells.size(), drops_seen, waits);
  endtask

  // Tests

  // Map tributary t to destination t mod destinations, egress tributary t
  task automatic fixed_map(input int destinations);
    for (int t = 0; t < 32; t++) begin
      apply_entry(t, entry_of(t % destinations, t));
    end
    @(posedge clk);
  endtask

  // Offer a chunk every cycle and measure the cells
  task automatic test_load(input int destinations, input int tributaries, input int count);
    int start_cells;
    int start_cycle;
    int window;
    reset_all();
    scoreboard = 1'b1;
    fixed_map(destinations);
    drive_gap = 0;
    ready_low = 0;
    for (int i = 0; i < 1200; i++) begin
      send(i % tributaries, count, random_data());
    end
    // Measure over the middle of the run
    while (cells.size() < 50) begin
      @(posedge clk);
    end
    start_cells = cells.size();
    start_cycle = cycle;
    window = 800;
    repeat (window) @(posedge clk);
    $display("load of %0d-byte chunks, %0d destinations, %0d tributaries: %0d cells in %0d cycles, %0.3f cells a cycle",
             count, destinations, tributaries, cells.size() - start_cells, window,
             real'(cells.size() - start_cells) / real'(window));
    if (count == 32 && LANES == 2 && (cells.size() - start_cells) * 2 < window - 4) begin
      fail("fewer than one cell every two cycles under load");
    end
    if (count == 32 && LANES == 1 && (cells.size() - start_cells) * 4 < window - 8) begin
      fail("fewer than one cell every four cycles under load with one lane");
    end
    drain(4000);
    check_empty();
    $display("load: %0d of %0d cells full, staging read to cell_out at most %0d cycles (first chunk), %0d (last chunk)",
             full_cells, cells.size(), max_first_latency, max_last_latency);
    // One lane falls behind the reads at this load, so its runs queue
    if (LANES > 1 && (max_first_latency > 9 || max_last_latency > 9)) begin
      fail("a run took more than 9 cycles from its staging read to cell_out");
    end
    if ((count == 32 || count == 16) && cells.size() - full_cells > 2 * destinations) begin
      fail("cells not full under load");
    end
    scoreboard = 1'b0;
  endtask

  // Open on the timeout and on the fourth run
  task automatic test_timeout();
    int staged_at;
    int out_at;
    reset_all();
    scoreboard = 1'b1;
    fixed_map(8);
    // Three runs wait for the timeout
    send(3, 20, random_data());
    send(11, 10, random_data());
    while (!stg_wen) begin
      @(posedge clk);
    end
    staged_at = cycle;
    while (cells.size() == 0) begin
      @(posedge clk);
      if (cycle - staged_at > 400) begin
        break;
      end
    end
    out_at = cell_time.size() > 0 ? cell_time[0] : cycle;
    $display("timeout: three runs staged at %0d left at %0d, after %0d cycles", staged_at, out_at, out_at - staged_at);
    if (out_at - staged_at < 256 || out_at - staged_at > 256 + 20) begin
      fail("timeout out of range");
    end
    // A fourth run opens the cell at once
    send(3, 8, random_data());
    send(11, 8, random_data());
    send(19, 8, random_data());
    send(27, 8, random_data());
    while (!stg_wen) begin
      @(posedge clk);
    end
    staged_at = cycle;
    while (cells.size() < 2 && cycle - staged_at < 400) begin
      @(posedge clk);
    end
    $display("four runs: left %0d cycles after the first staging write", cell_time[1] - staged_at);
    if (cell_time[1] - staged_at > 20) begin
      fail("four runs did not open a cell");
    end
    drain(2000);
    check_empty();
    scoreboard = 1'b0;
  endtask

  // Random chunks against random back-pressure, with flushes or remaps
  task automatic test_random(input int chunks, input int flushes, input int remaps);
    int sent;
    int moved;
    reset_all();
    scoreboard = 1'b1;
    for (int t = 0; t < 32; t++) begin
      if (($urandom % 8) != 0) begin
        apply_entry(t, entry_of($urandom % 8, t));
      end
    end
    @(posedge clk);
    drive_gap = 30;
    ready_low = 25;
    sent = 0;
    moved = 0;
    while (sent < chunks) begin
      int t;
      int count;
      t = $urandom % 32;
      count = ($urandom % 4 == 0) ? 32 : 1 + $urandom % 32;
      if ($urandom % 64 == 0) begin
        count = ($urandom % 2) ? 0 : 33 + $urandom % 31;
      end
      send(t, count, random_data());
      sent++;
      if (drive_queue.size() > 12) begin
        while (drive_queue.size() > 4) begin
          @(posedge clk);
        end
      end
      if (flushes > 0 && sent % (chunks / (flushes + 1)) == 0) begin
        do_flush();
      end
      // Move a mapped tributary to another destination in mid-traffic
      if (remaps > 0 && sent % (chunks / remaps) == 0) begin
        int r;
        r = $urandom % 32;
        if (map_valid[r]) begin
          map_write_now(r, entry_of($urandom % 8, r));
          moved++;
        end
      end
    end
    drain(20000);
    check_empty();
    $display("random: %0d chunks, %0d cells, %0d drops, %0d remaps, %0d flushes", chunks, cells.size(), drops_seen, moved, flushes);
    drive_gap = 0;
    ready_low = 0;
    scoreboard = 1'b0;
  endtask

  // Flush in mid-traffic: everything staged is lost, a started cell completes
  task automatic do_flush();
    int length;
    length = 3 + $urandom % 20;
    @(posedge clk);
    flush <= 1'b1;
    drive_queue.delete();
    repeat (length) @(posedge clk);
    while (in_cell) begin
      @(posedge clk);
    end
    flush <= 1'b0;
    @(posedge clk);
    for (int t = 0; t < 32; t++) begin
      expected[t].delete();
    end
    read_time.delete();
    expected_drops = drops_seen;
    $display("flush of %0d cycles at cycle %0d", length, cycle);
  endtask

  // Test selection

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("ingress unit test %s, LANES %0d, seed %0d", test, LANES, seed);

    if (test == "cases" || test == "all") begin
      run_case("pack");
      run_case("pointer");
    end
    if (test == "load" || test == "all") begin
      test_load(1, 8, 32);
      test_load(8, 32, 32);
      test_load(3, 7, 32);
      test_load(2, 9, 16);
      test_load(1, 5, 24);
    end
    if (test == "timeout" || test == "all") begin
      test_timeout();
    end
    if (test == "random" || test == "all") begin
      test_random(3000, 0, 0);
    end
    if (test == "flush" || test == "all") begin
      test_random(3000, 4, 0);
    end
    if (test == "remap" || test == "all") begin
      test_random(3000, 0, 60);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
