// Port partition testbench

`timescale 1ns/1ps

module scp_port_tb;

  localparam real LINE_A_PERIOD = 1.1765;
  localparam real LINE_B_PERIOD = 2.3529;
  // Inputs change this long after an edge, so that a clock gated inside the
  // partition never sees them early
  localparam real DRIVE_DELAY = 0.1;
  localparam real GOAL_GBPS = 211.0;
  localparam int OPEN_TIMEOUT = 256;
  localparam int SHORT_TIMEOUT = 64;
  localparam int LINE_RESET_GRACE = 8;
  localparam int LINE_RESET_SEEN = 3;
  // A few cells at two cycles each and the pipeline, far short of the timeout
  localparam int STAGED_RUNS_LIMIT = 64;
  // A cell whose header comes this many core cycles after line_rst_n rises
  // must be kept: two synchronizer edges and the cell's own two beats
  localparam int LINE_RELEASE_WINDOW = 4;
  localparam int KEEP = 0;
  localparam int DISCARD = -1;
  localparam int EITHER = -2;
  localparam int KEPT = 1;
  localparam int DROPPED = 2;
  localparam int FULL = 0;
  localparam int SLOTS = 1;
  localparam int TIMEOUT = 2;

  typedef struct {
    int trib;
    int count;
    logic [255:0] data;
    int idle;
  } offer_t;

  typedef struct {
    int dst;
    int etrib;
    int fill;
    logic [127:0] data;
    bit first_of_two;
    int block;
  } run_t;

  typedef struct {
    int count;
    logic [255:0] data;
    int reason;
    int first_cell;
  } chunk_t;

  typedef struct {
    logic [575:0] value;
    bit timeout;
    bit after_cell;
    int since;
  } expected_cell_t;

  typedef struct {
    int address;
    int data;
  } write_t;

  // Run settings
  string test_name = "workload";
  string case_name = "pack";
  string idle_clock = "a";
  int seed = 1;
  real core_period = 0.7407;
  int corrupt = 0;
  real trace_from = -1.0;
  real trace_to = -1.0;

  // Partition ports
  logic         core_clk = 1'b0;
  logic         line_a_clk = 1'b0;
  logic         line_b_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         fr_in_valid;
  logic         fr_in_ready;
  logic [4:0]   fr_in_trib;
  logic [5:0]   fr_in_count;
  logic [255:0] fr_in_data;
  logic         fr_out_valid;
  logic         fr_out_ready;
  logic [4:0]   fr_out_trib;
  logic [5:0]   fr_out_count;
  logic [255:0] fr_out_data;
  logic         rate_sel;
  logic         rate_ack;
  logic         stg_wen;
  logic [6:0]   stg_waddr;
  logic [255:0] stg_wdata;
  logic         stg_ren;
  logic [6:0]   stg_raddr;
  logic [255:0] stg_rdata;
  logic [1:0]   egf_wen;
  logic [13:0]  egf_waddr;
  logic [255:0] egf_wdata;
  logic [1:0]   egf_ren;
  logic [13:0]  egf_raddr;
  logic [255:0] egf_rdata;
  logic         cell_out_valid;
  logic         cell_out_last;
  logic [287:0] cell_out_data;
  logic         cell_out_ready;
  logic         cell_in_valid;
  logic         cell_in_last;
  logic [287:0] cell_in_data;
  logic         cell_in_ready;
  logic         cfg_valid;
  logic [5:0]   cfg_addr;
  logic [8:0]   cfg_data;
  logic         cfg_ready;
  logic [15:0]  stat_chunk_drops;
  logic [15:0]  stat_cell_drops;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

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

  // Staging and egress memories
  bit judge = 0;
  int staging_conflicts;
  int staging_reads;
  int staging_writes;
  int egress_conflicts [2];
  int egress_reads [2];
  int egress_writes [2];

  scp_port_memory #(.WIDTH(256)) staging (
    .clk       (core_clk),
    .check     (judge),
    .wen       (stg_wen),
    .waddr     (stg_waddr),
    .wdata     (stg_wdata),
    .ren       (stg_ren),
    .raddr     (stg_raddr),
    .rdata     (stg_rdata),
    .conflicts (staging_conflicts),
    .reads     (staging_reads),
    .writes    (staging_writes)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : egress_bank
    scp_port_memory #(.WIDTH(128)) memory (
      .clk       (core_clk),
      .check     (judge),
      .wen       (egf_wen[bank]),
      .waddr     (egf_waddr[7*bank +: 7]),
      .wdata     (egf_wdata[128*bank +: 128]),
      .ren       (egf_ren[bank]),
      .raddr     (egf_raddr[7*bank +: 7]),
      .rdata     (egf_rdata[128*bank +: 128]),
      .conflicts (egress_conflicts[bank]),
      .reads     (egress_reads[bank]),
      .writes    (egress_writes[bank])
    );
  end

  // Random numbers and stream bytes
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic logic [7:0] stream_byte(int salt, int trib, int position);
    int unsigned mix;
    mix = salt * 32'h9E37_79B1 + trib * 32'h85EB_CA6B + position * 32'hC2B2_AE35;
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    mix *= 32'h297A_2D39;
    mix ^= mix >> 15;
    return mix[7:0];
  endfunction

  function automatic logic [127:0] keep_bytes(logic [127:0] value, int count);
    if (count >= 16) begin
      return value;
    end
    return value & ((128'd1 << (8 * count)) - 128'd1);
  endfunction

  // Errors and the end of a run
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Report a check that is made every cycle once only
  bit reported [string];

  function automatic void fail_once(string text);
    if (!reported.exists(text)) begin
      reported[text] = 1;
      fail(text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "the run failed");
    end
    $finish;
  endtask

  // Clocks
  real core_phase;
  real line_a_phase;
  real line_b_phase;

  initial begin
    #0.01;
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // A line clock that is switched off stops low at the end of its cycle,
  // and never starts if it is off from time 0
  bit line_a_on = 1;
  bit line_b_on = 1;
  bit line_a_stopped = 0;
  bit line_b_stopped = 0;

  initial begin
    #0.01;
    #(line_a_phase);
    forever begin
      if (!line_a_on) begin
        line_a_stopped = 1;
        wait (line_a_on);
        line_a_stopped = 0;
      end
      line_a_clk = 1'b1;
      #(LINE_A_PERIOD / 2.0);
      line_a_clk = 1'b0;
      #(LINE_A_PERIOD / 2.0);
    end
  end

  initial begin
    #0.01;
    #(line_b_phase);
    forever begin
      if (!line_b_on) begin
        line_b_stopped = 1;
        wait (line_b_on);
        line_b_stopped = 0;
      end
      line_b_clk = 1'b1;
      #(LINE_B_PERIOD / 2.0);
      line_b_clk = 1'b0;
      #(LINE_B_PERIOD / 2.0);
    end
  end

  // Shared state
  bit directed_cells = 0;
  bit directed_chunks = 0;
  bit rate_written = 0;
  bit written_rate = 0;
  bit [1:0] rates_written = 0;
  logic [8:0] shadow_map [32];
  int inverse_map [int];
  int egress_mode = DISCARD;
  realtime line_reset_time = 0;
  realtime line_release_time = 0;
  int line_reset_block = 0;
  realtime core_reset_time = 0;
  bit reset_pulsed = 0;

  offer_t offers [$];
  logic [575:0] cells_in [$];
  write_t writes [$];
  run_t ingress_expect [32][$];
  int egress_expect [32][$];
  logic [7:0] discarded_bytes [32][$];
  logic [7:0] dropped_bytes [32][$];
  expected_cell_t expected_cells [$];
  realtime offer_times [$];
  realtime cell_times [$];
  chunk_t expected_chunks [32][$];
  realtime cell_in_times [$];

  int block_count = 0;
  realtime block_time [int];
  realtime block_grace [int];
  bit block_stale [int];

  // Cells taken around a line reset, each kept whole or dropped whole
  int whole_cells [$];
  int block_fate [int];
  string block_header_place [int];
  bit block_before_seen [int];

  int expected_chunk_drops = 0;
  int cell_drops_min = 0;
  int cell_drops_max = 0;
  bit chunk_drops_exact = 1;

  bit measuring = 0;
  longint ingress_window_bytes = 0;
  longint accepted_window_bytes = 0;
  longint egress_window_bytes = 0;
  int accepted_window_chunks = 0;
  int line_window_cycles = 0;
  int short_window_chunks = 0;
  int window_cells = 0;
  longint window_cell_bytes = 0;
  int run_histogram [5];
  int fill_histogram [5];
  int cells_out = 0;
  longint chunks_accepted = 0;
  longint chunks_sent = 0;
  int cells_taken = 0;

  // Traffic generators
  bit ingress_on = 0;
  bit egress_on = 0;
  int ingress_count_kind = 0;
  int ingress_tribs [$];
  int egress_kind = 0;
  int egress_tribs [$];
  int small_tribs [$];
  int ingress_position [32];
  int egress_position [32];
  int ingress_chunks_made [32];
  int egress_chunks_made [32];
  int egress_turn = 0;

  // Staging activity of each tributary, seen at the memory pins
  int staging_row_reads [32];
  int staging_row_writes [32];

  // Mark what is pending when a reset starts, so that it may be lost
  function automatic int new_block(real grace, bit stale);
    block_count++;
    block_time[block_count] = $realtime;
    block_grace[block_count] = grace;
    block_stale[block_count] = stale;
    return block_count;
  endfunction

  // Count the cells taken around a line reset that were dropped, and keep
  // a kept one from being counted
  function automatic void settle_whole_cells(bit last);
    int kept = 0;
    int dropped = 0;
    int open = 0;
    foreach (whole_cells[index]) begin
      int block;
      int left;
      string fate;
      block = whole_cells[index];
      left = 0;
      for (int trib = 0; trib < 32; trib++) begin
        for (int position = 0; position < egress_expect[trib].size(); position++) begin
          left += (egress_expect[trib][position] >> 8) == block;
        end
      end
      fate = block_fate[block] == KEPT ? "kept" : (block_fate[block] == DROPPED || last ? "dropped" : "pending");
      $display("  cell with %s: %s", block_header_place[block], fate);
      if (block_fate[block] == KEPT && corrupt != 7) begin
        kept++;
        cell_drops_max--;
        if (last && left > 0) begin
          fail($sformatf("a cell taken around a line reset was partly kept, %0d of its bytes never left", left));
        end
      end else if (block_fate[block] == DROPPED || last || corrupt == 7) begin
        dropped++;
        // A cell taken before the core side sees the line reset is flushed
        // from the egress slots uncounted, or discarded and counted.
        if (!block_before_seen[block]) begin
          cell_drops_min++;
        end
      end else begin
        open++;
      end
    end
    if (whole_cells.size() > 0) begin
      $display("%0.3f ns: %0d cells taken around a line reset, %0d kept whole, %0d dropped whole, %0d pending at a reset",
               $realtime, whole_cells.size(), kept, dropped, open);
    end
    whole_cells.delete();
  endfunction

  function automatic void mark_pending(real grace);
    int block;
    settle_whole_cells(0);
    block = new_block(grace, 1);
    for (int trib = 0; trib < 32; trib++) begin
      for (int index = 0; index < ingress_expect[trib].size(); index++) begin
        if (ingress_expect[trib][index].block == 0) begin
          ingress_expect[trib][index].block = block;
        end
      end
      for (int index = 0; index < egress_expect[trib].size(); index++) begin
        int held;
        held = egress_expect[trib][index] >> 8;
        if (held == 0 || !block_stale[held]) begin
          egress_expect[trib][index] = (egress_expect[trib][index] & 255) | (block << 8);
        end
      end
    end
  endfunction

  // Configuration writes as the partition takes them
  function automatic void cfg_taken(write_t write);
    if (write.address < 32) begin
      shadow_map[write.address] = write.data[8:0];
      if (write.data[8]) begin
        inverse_map[write.data[2:0] * 32 + write.data[7:3]] = write.address;
      end
    end else if (write.address == 32) begin
      rate_written = 1;
      written_rate = write.data[0];
      rates_written[write.data[0]] = 1'b1;
    end
  endfunction

  // A chunk taken while its map entry is still on its way may be staged or
  // dropped, so it gets a block of its own that the scoreboard may skip
  bit map_racing = 0;
  logic [8:0] racing_map [32];
  int racing_chunks = 0;
  int runs_matched = 0;

  // Ingress scoreboard
  function automatic void ingress_accept(offer_t offer);
    logic [8:0] entry;
    run_t run;
    int parts;
    int block;
    entry = shadow_map[offer.trib];
    block = 0;
    chunks_accepted++;
    offer_times.push_back($realtime);
    if (measuring) begin
      accepted_window_bytes += offer.count;
      accepted_window_chunks++;
    end
    if (map_racing && !entry[8] && racing_map[offer.trib][8] && offer.count >= 1 && offer.count <= 32) begin
      entry = racing_map[offer.trib];
      block = new_block(0.0, 0);
      racing_chunks++;
    end
    if (offer.count == 0 || offer.count > 32 || !entry[8]) begin
      expected_chunk_drops++;
      return;
    end
    parts = offer.count > 16 ? 2 : 1;
    for (int part = 0; part < parts; part++) begin
      run.dst = entry[2:0];
      run.etrib = entry[7:3];
      run.fill = part == 1 ? offer.count - 16 : (offer.count > 16 ? 16 : offer.count);
      run.data = keep_bytes(offer.data[128*part +: 128], run.fill);
      run.first_of_two = parts == 2 && part == 0;
      run.block = block;
      if (corrupt == 2 && chunks_accepted == 10) begin
        run.data[0] = ~run.data[0];
      end
      ingress_expect[offer.trib].push_back(run);
    end
  endfunction

  function automatic void drop_ingress_block(int trib, int block);
    while (ingress_expect[trib].size() > 0 && ingress_expect[trib][0].block == block) begin
      void'(ingress_expect[trib].pop_front());
    end
  endfunction

  function automatic bit match_run(int trib, run_t got, realtime start);
    run_t head;
    forever begin
      if (ingress_expect[trib].size() == 0) begin
        fail($sformatf("run of %0d bytes for tributary %0d that was never sent", got.fill, trib));
        return 0;
      end
      head = ingress_expect[trib][0];
      if (head.dst == got.dst && head.etrib == got.etrib && head.fill == got.fill && head.data === got.data) begin
        if (head.block != 0 && block_stale[head.block] && start > block_time[head.block] + block_grace[head.block]) begin
          fail($sformatf("run of tributary %0d from before a reset left after it", trib));
        end
        void'(ingress_expect[trib].pop_front());
        runs_matched++;
        return head.first_of_two;
      end
      if (head.block != 0) begin
        drop_ingress_block(trib, head.block);
        continue;
      end
      fail($sformatf("tributary %0d: run dst %0d etrib %0d fill %0d data %h, expected dst %0d etrib %0d fill %0d data %h",
                     trib, got.dst, got.etrib, got.fill, got.data, head.dst, head.etrib, head.fill, head.data));
      void'(ingress_expect[trib].pop_front());
      return head.first_of_two;
    end
  endfunction

  // A cell opens on its thresholds at once and on its timeout after 256
  // cycles. The margins allow for the crossing and the pipeline, which the
  // specification does not give for the partition alone.
  function automatic void check_open_time(expected_cell_t expected, realtime start);
    realtime since;
    real cycles;
    int low;
    int high;
    if (expected.after_cell ? expected.since >= cell_times.size() : expected.since >= offer_times.size()) begin
      fail("a directed cell came before the event it waits for");
      return;
    end
    since = expected.after_cell ? cell_times[expected.since] : offer_times[expected.since];
    cycles = (start - since) / core_period;
    low = expected.timeout ? OPEN_TIMEOUT - (expected.after_cell ? 8 : 0) : 0;
    high = (expected.timeout ? OPEN_TIMEOUT : 0) + (expected.after_cell ? 32 : 64);
    if (cycles < low || cycles > high) begin
      fail($sformatf("cell %0d started %0.1f cycles after %s %0d, expected %0d to %0d for a %s", cells_out, cycles,
                     expected.after_cell ? "cell" : "chunk", expected.since, low, high,
                     expected.timeout ? "timeout" : "threshold"));
    end
  endfunction

  function automatic void ingress_cell(logic [575:0] cell_word, realtime start);
    logic [63:0] header;
    logic [639:0] payload;
    logic [9:0] field;
    run_t got;
    int runs;
    int offset;
    int trib;
    int second_of;
    header = cell_word[63:0];
    payload = {128'd0, cell_word[575:64]};
    cells_out++;

    // Compare with the directed case
    if (directed_cells) begin
      cell_times.push_back(start);
      if (expected_cells.size() == 0) begin
        fail($sformatf("cell %h that the case does not expect", cell_word));
      end else begin
        expected_cell_t expected;
        expected = expected_cells.pop_front();
        if (corrupt == 1 && cells_out == 1) begin
          expected.value[64] = ~expected.value[64];
        end
        if (cell_word !== expected.value) begin
          fail($sformatf("cell %0d differs\n  got      %h\n  expected %h", cells_out, cell_word, expected.value));
        end
        check_open_time(expected, start);
      end
    end

    // Check the header
    if (header[3:0] != 4'd0) begin
      fail($sformatf("cell type %0d", header[3:0]));
    end
    if (header[6:4] != 3'd0) begin
      fail($sformatf("cell src %0d, the partition sends 0", header[6:4]));
    end
    if (header[63:52] != 12'd0) begin
      fail("reserved header bits are not 0");
    end
    runs = header[11:10] + 1;
    offset = 0;
    second_of = -1;
    for (int run = 0; run < 4; run++) begin
      field = header[12 + 10*run +: 10];
      if (run >= runs) begin
        if (field != 10'd0) begin
          fail($sformatf("field of unused run %0d is not 0", run));
        end
        continue;
      end
      got.dst = header[9:7];
      got.etrib = field[4:0];
      got.fill = field[9:5];
      if (got.fill < 1 || got.fill > 16 || offset + got.fill > 64) begin
        fail($sformatf("run %0d has fill %0d at offset %0d", run, got.fill, offset));
        return;
      end
      got.data = keep_bytes(payload[8*offset +: 128], got.fill);
      offset += got.fill;
      if (!inverse_map.exists(got.dst * 32 + got.etrib)) begin
        fail($sformatf("run for dst %0d etrib %0d, which no tributary is mapped to", got.dst, got.etrib));
        continue;
      end
      trib = inverse_map[got.dst * 32 + got.etrib];
      if (second_of != -1 && second_of != trib) begin
        fail($sformatf("the second run of a chunk of tributary %0d does not follow its first", second_of));
      end
      if (second_of == trib) begin
        second_of = -1;
        void'(match_run(trib, got, start));
      end else if (match_run(trib, got, start)) begin
        second_of = trib;
      end
    end
    if (second_of != -1) begin
      fail($sformatf("a chunk of tributary %0d is split across cells", second_of));
    end
    if ((payload >> (8 * offset)) != 640'd0) begin
      fail($sformatf("payload bytes after byte %0d are not 0", offset));
    end

    // Count fill
    run_histogram[runs]++;
    fill_histogram[offset == 64 ? 4 : (offset - 1) / 16]++;
    if (measuring) begin
      ingress_window_bytes += offset;
      window_cells++;
      window_cell_bytes += offset;
    end
  endfunction

  // Egress scoreboard
  // Judge a cell by the edge that took its header beat
  function automatic int header_mode();
    if (egress_mode != KEEP) begin
      return egress_mode;
    end
    if (line_rst_n !== 1'b1) begin
      return $realtime - line_reset_time <= LINE_RESET_GRACE * core_period ? EITHER : DISCARD;
    end
    if (line_release_time > line_reset_time && $realtime - line_release_time <= LINE_RELEASE_WINDOW * core_period
        && corrupt != 6) begin
      return EITHER;
    end
    return KEEP;
  endfunction

  function automatic void egress_cell_taken(logic [575:0] cell_word, int mode, realtime header_time);
    int runs;
    int offset;
    int etrib;
    int fill;
    cells_taken++;
    cell_in_times.push_back($realtime);

    // A started cell that meets a line reset is pending in the port, so it may be lost and counted
    if (mode == KEEP && line_reset_block != 0 && line_reset_time > header_time) begin
      mode = line_reset_block;
    end
    if (mode == EITHER) begin
      bit released;
      released = line_release_time > line_reset_time && header_time > line_release_time;
      mode = new_block(0.0, 0);
      whole_cells.push_back(mode);
      block_fate[mode] = 0;
      block_before_seen[mode] = !released && header_time - line_reset_time < LINE_RESET_SEEN * core_period;
      block_header_place[mode] = $sformatf("header %0.1f cycles after line_rst_n %s",
                                           (header_time - (released ? line_release_time : line_reset_time)) / core_period,
                                           released ? "rose" : "fell");
    end
    if (mode == DISCARD) begin
      cell_drops_min++;
      cell_drops_max++;
      runs = cell_word[11:10] + 1;
      offset = 0;
      for (int run = 0; run < runs; run++) begin
        etrib = cell_word[12 + 10*run +: 5];
        fill = cell_word[17 + 10*run +: 5];
        for (int index = 0; index < fill; index++) begin
          discarded_bytes[etrib].push_back(cell_word[64 + 8*(offset + index) +: 8]);
        end
        offset += fill;
      end
      return;
    end
    if (mode != KEEP) begin
      cell_drops_max++;
    end
    runs = cell_word[11:10] + 1;
    offset = 0;
    for (int run = 0; run < runs; run++) begin
      etrib = cell_word[12 + 10*run +: 5];
      fill = cell_word[17 + 10*run +: 5];
      for (int index = 0; index < fill; index++) begin
        egress_expect[etrib].push_back(cell_word[64 + 8*(offset + index) +: 8] | (mode << 8));
      end
      if (corrupt == 8 && block_fate.exists(mode) && run == runs - 1) begin
        egress_expect[etrib][egress_expect[etrib].size() - 1] ^= 1;
      end
      offset += fill;
    end
  endfunction

  function automatic void drop_egress_block(int trib, int block);
    if (block_fate.exists(block)) begin
      if (block_fate[block] == KEPT) begin
        fail($sformatf("a cell taken around a line reset was partly kept, tributary %0d lost its bytes", trib));
      end
      block_fate[block] = DROPPED;
    end
    while (egress_expect[trib].size() > 0 && (egress_expect[trib][0] >> 8) == block) begin
      dropped_bytes[trib].push_back(egress_expect[trib].pop_front());
    end
  endfunction

  // Say where bytes that no stream expects came from
  function automatic string origin(bit dropped, int trib, logic [255:0] data, int count);
    logic [7:0] bytes [$];
    int length;
    bit same;
    bytes = dropped ? dropped_bytes[trib] : discarded_bytes[trib];
    length = count < 8 ? count : 8;
    for (int start = 0; start + length <= bytes.size(); start++) begin
      same = 1;
      for (int index = 0; same && index < length; index++) begin
        same = bytes[start + index] === data[8*index +: 8];
      end
      if (same) begin
        return $sformatf("at byte %0d of %0d", start, bytes.size());
      end
    end
    return "";
  endfunction

  function automatic void egress_chunk(int trib, int count, logic [255:0] data);
    bit same;
    int block;
    chunks_sent++;
    if (count < 1 || count > 32) begin
      fail($sformatf("fr_out chunk of tributary %0d has count %0d", trib, count));
      return;
    end
    if (count < 32 && (data >> (8 * count)) != 256'd0) begin
      fail($sformatf("fr_out chunk of tributary %0d has bytes above count %0d that are not 0", trib, count));
    end
    if (measuring) begin
      egress_window_bytes += count;
      if (count < 32) begin
        short_window_chunks++;
      end
    end

    // Compare with the directed case
    if (directed_chunks) begin
      if (expected_chunks[trib].size() == 0) begin
        fail($sformatf("chunk of %0d bytes for tributary %0d that the case does not expect", count, trib));
      end else begin
        chunk_t expected;
        expected = expected_chunks[trib].pop_front();
        if (corrupt == 4) begin
          expected.data[0] = ~expected.data[0];
        end
        if (count != expected.count || data !== expected.data) begin
          fail($sformatf("tributary %0d chunk of %0d bytes %h, expected %0d bytes %h", trib, count, data,
                         expected.count, expected.data));
        end
        if (expected.reason == TIMEOUT && expected.first_cell < cell_in_times.size()
            && $realtime - cell_in_times[expected.first_cell] < SHORT_TIMEOUT * core_period) begin
          fail($sformatf("short chunk of tributary %0d left %0.1f ns after its first byte arrived, before the timeout",
                         trib, $realtime - cell_in_times[expected.first_cell]));
        end
        if (expected.reason == TIMEOUT && expected.first_cell < cell_in_times.size()
            && $realtime - cell_in_times[expected.first_cell] > 2 * SHORT_TIMEOUT * core_period) begin
          fail($sformatf("short chunk of tributary %0d left %0.1f ns after its first byte arrived, long after the timeout",
                         trib, $realtime - cell_in_times[expected.first_cell]));
        end
      end
    end

    // Compare with the byte stream
    forever begin
      same = egress_expect[trib].size() >= count;
      for (int index = 0; same && index < count; index++) begin
        logic [7:0] wanted;
        wanted = egress_expect[trib][index][7:0];
        if (corrupt == 3 && chunks_sent == 20 && index == 0) begin
          wanted = ~wanted;
        end
        same = wanted === data[8*index +: 8];
      end
      if (same) begin
        for (int index = 0; index < count; index++) begin
          block = egress_expect[trib][0] >> 8;
          if (block != 0 && block_stale[block]) begin
            fail($sformatf("tributary %0d byte from before a reset left after it", trib));
          end
          if (block_fate.exists(block)) begin
            if (block_fate[block] == DROPPED) begin
              fail($sformatf("a cell taken around a line reset was partly dropped, tributary %0d sent its bytes", trib));
            end
            block_fate[block] = KEPT;
          end
          void'(egress_expect[trib].pop_front());
        end
        return;
      end
      if (egress_expect[trib].size() > 0 && (egress_expect[trib][0] >> 8) != 0) begin
        drop_egress_block(trib, egress_expect[trib][0] >> 8);
        continue;
      end
      begin
        string from_discarded;
        string from_dropped;
        from_discarded = origin(0, trib, data, count);
        from_dropped = origin(1, trib, data, count);
        fail($sformatf("tributary %0d chunk of %0d bytes %h does not continue its stream (%0d bytes pending)%s%s",
                       trib, count, data, egress_expect[trib].size(),
                       from_discarded != "" ? {", it holds bytes of a cell taken during reset ", from_discarded} : "",
                       from_dropped != "" ? {", it holds bytes pending before the reset ", from_dropped} : ""));
      end
      repeat (count) begin
        if (egress_expect[trib].size() > 0) begin
          void'(egress_expect[trib].pop_front());
        end
      end
      return;
    end
  endfunction

  // Framer on the line clock that rate_sel names
  bit framer_sel = 0;
  logic [1:0] rate_seen = 2'b00;
  int switch_wait = 0;
  int framer_move_cycles = 4;
  bit fr_in_busy = 0;
  int offer_idle = 0;
  int fr_in_idle_percent = 0;
  int fr_out_stall_percent = 0;
  bit port_open_seen = 0;
  bit fr_in_ready_low_seen = 0;
  bit fr_out_waiting = 0;
  logic [266:0] fr_out_waiting_value;
  event framer_edge;

  function automatic bit tracing();
    return $realtime >= trace_from && $realtime <= trace_to;
  endfunction

  function automatic void framer_sample();
    bit closed;
    if (tracing()) begin
      $display("%0.3f line: rst %b%b in v%b r%b t%0d c%0d out v%b r%b t%0d c%0d sel %b ack %b", $realtime, core_rst_n,
               line_rst_n, fr_in_valid, fr_in_ready, fr_in_trib, fr_in_count, fr_out_valid, fr_out_ready, fr_out_trib,
               fr_out_count, rate_sel, rate_ack);
    end
    closed = !rate_written || rate_sel !== rate_ack || core_rst_n !== 1'b1 || line_rst_n !== 1'b1 || switch_wait > 0;
    if (measuring) begin
      line_window_cycles++;
    end
    if (judge) begin
      if (fr_in_ready !== 1'b0 && fr_in_ready !== 1'b1) begin
        fail_once("fr_in_ready is unknown");
      end
      if (fr_out_valid !== 1'b0 && fr_out_valid !== 1'b1) begin
        fail_once("fr_out_valid is unknown");
      end
      if (closed && fr_in_ready === 1'b1) begin
        fail_once("fr_in_ready is high while the port is closed or in reset");
      end
      if (closed && fr_out_valid === 1'b1) begin
        fail_once("fr_out_valid is high while the port is closed or in reset");
      end
      if (fr_out_waiting && !reset_pulsed && core_rst_n === 1'b1 && line_rst_n === 1'b1) begin
        if (fr_out_valid !== 1'b1 || {fr_out_trib, fr_out_count, fr_out_data} !== fr_out_waiting_value) begin
          fail_once("fr_out chunk changed or fell before its transfer");
        end
      end
    end
    port_open_seen = !closed && fr_in_ready === 1'b1 && rate_sel === written_rate;
    if (fr_in_ready === 1'b0) begin
      fr_in_ready_low_seen = 1;
    end

    // Transfers
    if (fr_in_valid && fr_in_ready === 1'b1) begin
      ingress_accept(offers.pop_front());
      fr_in_busy = 0;
    end
    if (fr_out_ready && fr_out_valid === 1'b1) begin
      if ($isunknown({fr_out_trib, fr_out_count})) begin
        fail_once("fr_out_trib or fr_out_count is unknown during a transfer");
      end else begin
        egress_chunk(fr_out_trib, fr_out_count, fr_out_data);
      end
    end
    fr_out_waiting = fr_out_valid === 1'b1 && !fr_out_ready;
    fr_out_waiting_value = {fr_out_trib, fr_out_count, fr_out_data};

    // Follow rate_sel through two flip-flops
    rate_seen = {rate_seen[0], rate_sel};
    if (switch_wait > 0) begin
      switch_wait--;
    end else if ((rate_seen[1] === 1'b1 && !framer_sel) || (rate_seen[1] === 1'b0 && framer_sel)) begin
      framer_sel = rate_seen[1];
      switch_wait = framer_move_cycles;
      $display("%0.3f ns: framer moves to line_%s_clk", $realtime, framer_sel ? "a" : "b");
    end
  endfunction

  function automatic void framer_drive();
    if (!fr_in_busy) begin
      if (offer_idle > 0) begin
        offer_idle--;
      end else if (offers.size() > 0 && offers[0].idle > 0) begin
        offer_idle = offers[0].idle - 1;
        void'(offers.pop_front());
      end else if (offers.size() > 0 && !chance(fr_in_idle_percent)) begin
        fr_in_busy = 1;
      end
    end
    fr_in_valid = fr_in_busy;
    if (fr_in_busy) begin
      fr_in_trib = offers[0].trib[4:0];
      fr_in_count = offers[0].count[5:0];
      fr_in_data = offers[0].data;
    end else begin
      fr_in_trib = random_word();
      fr_in_count = random_word();
      fr_in_data = noise();
    end
    fr_out_ready = !chance(fr_out_stall_percent);
    if (switch_wait == 0) begin
      rate_ack = framer_sel;
    end
  endfunction

  initial begin
    rate_ack = 1'b0;
    fr_in_valid = 1'b0;
    fr_in_trib = '0;
    fr_in_count = '0;
    fr_in_data = '0;
    fr_out_ready = 1'b0;
    #0.02;
    forever begin
      // The framer keeps its own logic on the other clock while its selected one is stopped
      if (framer_sel ? !line_a_stopped : line_b_stopped) begin
        @(posedge line_a_clk or posedge line_a_stopped);
        if (line_a_stopped) begin
          continue;
        end
      end else begin
        @(posedge line_b_clk or posedge line_b_stopped);
        if (line_b_stopped) begin
          continue;
        end
      end
      framer_sample();
      ->framer_edge;
      #(DRIVE_DELAY);
      framer_drive();
    end
  end

  // rate_sel must only move while the port is closed, to a rate that was written
  int rate_moves = 0;

  always @(rate_sel) begin
    rate_moves++;
    if (judge && rate_written && core_rst_n === 1'b1) begin
      if (fr_in_ready === 1'b1 || fr_out_valid === 1'b1) begin
        fail("rate_sel moved while the port was open");
      end
      if (rate_sel !== 1'b0 && rate_sel !== 1'b1) begin
        fail("rate_sel is unknown");
      end else if (!rates_written[rate_sel]) begin
        fail($sformatf("rate_sel moved to %0d, which was not written", rate_sel));
      end
      $display("%0.3f ns: rate_sel is %0d", $realtime, rate_sel);
    end
  end

  // After a core reset the framer's rate_ack is stale until it has followed
  // rate_sel back to 0, and the port must not open on it
  bit ack_stale = 0;

  always @(negedge core_rst_n) begin
    ack_stale = rate_ack !== 1'b0;
  end

  always @(negedge rate_ack) begin
    ack_stale = 0;
  end

  always @(posedge fr_in_ready) begin
    if (judge && ack_stale) begin
      fail($sformatf("fr_in_ready rose with rate_sel %b while rate_ack still held %b from before the core reset",
                     rate_sel, rate_ack));
    end
  end

  // Plane slice on the core clock
  bit cfg_busy = 0;
  bit cell_in_busy = 0;
  int cell_in_beat = 0;
  int cell_in_idle_percent = 0;
  int cell_out_stall_percent = 0;
  bit cell_out_hold = 0;
  bit cell_in_hold_second = 0;
  int cell_in_mode = KEEP;
  realtime cell_in_header_time;
  bit plane_reset = 0;
  bit cell_mid = 0;
  logic [287:0] cell_low;
  realtime cell_start;
  bit out_waiting = 0;
  logic [288:0] out_waiting_value;
  bit cfg_ready_high_seen = 0;
  event core_edge;
  event cell_in_first_beat;
  event cell_out_first_beat;

  function automatic void core_sample();
    bit started;
    if (tracing()) begin
      $display("%0.3f core: rst %b%b out v%b l%b r%b in v%b l%b r%b cfg v%b r%b stg w%b:%0d r%b:%0d egf w%b:%0d,%0d r%b:%0d,%0d",
               $realtime, core_rst_n, line_rst_n, cell_out_valid, cell_out_last, cell_out_ready, cell_in_valid, cell_in_last,
               cell_in_ready, cfg_valid, cfg_ready, stg_wen, stg_waddr, stg_ren, stg_raddr, egf_wen, egf_waddr[6:0],
               egf_waddr[13:7], egf_ren, egf_raddr[6:0], egf_raddr[13:7]);
    end
    if (judge && core_rst_n === 1'b1) begin
      if (cfg_ready !== 1'b0 && cfg_ready !== 1'b1) begin
        fail_once("cfg_ready is unknown");
      end
      if (cell_in_ready !== 1'b0 && cell_in_ready !== 1'b1) begin
        fail_once("cell_in_ready is unknown");
      end
      if (cell_out_valid !== 1'b0 && cell_out_valid !== 1'b1) begin
        fail_once("cell_out_valid is unknown");
      end
    end
    if (judge && core_rst_n === 1'b0 && cfg_ready !== 1'b0) begin
      fail_once("cfg_ready is not low during core reset");
    end
    if (judge && core_rst_n === 1'b0 && cell_in_ready !== 1'b0) begin
      fail_once("cell_in_ready is not low during core reset");
    end
    if (cfg_ready === 1'b1) begin
      cfg_ready_high_seen = 1;
    end

    // Staging pins
    if (stg_ren === 1'b1) begin
      staging_row_reads[stg_raddr >> 2]++;
    end
    if (stg_wen === 1'b1) begin
      staging_row_writes[stg_waddr >> 2]++;
    end

    // Configuration writes
    if (cfg_valid && cfg_ready === 1'b1) begin
      cfg_taken(writes.pop_front());
      cfg_busy = 0;
    end

    // Egress cells
    if (cell_in_valid && cell_in_ready === 1'b1) begin
      cell_in_busy = 0;
      if (cell_in_beat == 0) begin
        cell_in_beat = 1;
        cell_in_mode = header_mode();
        cell_in_header_time = $realtime;
        ->cell_in_first_beat;
      end else begin
        cell_in_beat = 0;
        egress_cell_taken(cells_in.pop_front(), cell_in_mode, cell_in_header_time);
      end
    end

    // Ingress cells
    started = cell_mid;
    if (judge && out_waiting && !reset_pulsed && core_rst_n === 1'b1 && line_rst_n === 1'b1) begin
      if (cell_out_valid !== 1'b1 || {cell_out_last, cell_out_data} !== out_waiting_value) begin
        fail_once("cell_out beat changed or fell before its transfer");
      end
    end
    if (judge && cell_out_valid === 1'b1 && !started) begin
      if (core_rst_n === 1'b0 || (line_rst_n === 1'b0 && $realtime > line_reset_time + LINE_RESET_GRACE * core_period)) begin
        fail_once("cell_out_valid is high during reset without a started cell");
      end
    end
    if (cell_out_ready && cell_out_valid === 1'b1 && $isunknown(cell_out_last)) begin
      fail_once("cell_out_last is unknown during a transfer");
    end
    if (cell_out_ready && cell_out_valid === 1'b1) begin
      if (!cell_mid) begin
        if (cell_out_last !== 1'b0) begin
          fail("first beat of a cell has last high");
        end
        cell_low = cell_out_data;
        cell_start = $realtime;
        cell_mid = 1;
        ->cell_out_first_beat;
      end else begin
        if (cell_out_last !== 1'b1) begin
          fail("second beat of a cell has last low");
        end
        cell_mid = 0;
        ingress_cell({cell_out_data, cell_low}, cell_start);
      end
    end
    out_waiting = cell_out_valid === 1'b1 && !cell_out_ready;
    out_waiting_value = {cell_out_last, cell_out_data};
  endfunction

  function automatic void core_drive();
    if (!cfg_busy && writes.size() > 0 && !plane_reset) begin
      cfg_busy = 1;
    end
    cfg_valid = cfg_busy;
    if (cfg_busy) begin
      cfg_addr = writes[0].address[5:0];
      cfg_data = writes[0].data[8:0];
    end else begin
      cfg_addr = random_word();
      cfg_data = random_word();
    end

    if (!cell_in_busy && cells_in.size() > 0 && !plane_reset && !(cell_in_beat == 1 && cell_in_hold_second)
        && !chance(cell_in_idle_percent)) begin
      cell_in_busy = 1;
    end
    cell_in_valid = cell_in_busy;
    cell_in_last = cell_in_beat == 1;
    if (cell_in_busy) begin
      cell_in_data = cell_in_beat == 1 ? cells_in[0][575:288] : cells_in[0][287:0];
    end else begin
      cell_in_data = {noise(), noise()};
    end

    cell_out_ready = !cell_out_hold && !chance(cell_out_stall_percent);
    reset_pulsed = 0;
  endfunction

  initial begin
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    cell_in_valid = 1'b0;
    cell_in_last = 1'b0;
    cell_in_data = '0;
    cell_out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #0.02;
    forever begin
      @(posedge core_clk);
      core_sample();
      ->core_edge;
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  // Waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(core_edge);
  endtask

  task automatic wait_writes();
    while (writes.size() > 0) begin
      @(core_edge);
    end
  endtask

  task automatic cfg_write(int address, int data);
    write_t write;
    write.address = address;
    write.data = data;
    writes.push_back(write);
    wait_writes();
  endtask

  task automatic wait_offers();
    while (offers.size() > 0) begin
      @(core_edge);
    end
  endtask

  task automatic wait_cells_in();
    while (cells_in.size() > 0) begin
      @(core_edge);
    end
  endtask

  // Let chunks cross into staging before a write
  task automatic wait_quiet();
    wait_offers();
    wait_core(24);
  endtask

  task automatic wait_open();
    realtime limit;
    limit = $realtime + 4000.0;
    @(framer_edge);
    while (!port_open_seen) begin
      @(framer_edge);
      if ($realtime > limit) begin
        fail("the port did not open");
        return;
      end
    end
    egress_mode = KEEP;
    $display("%0.3f ns: port open at %s", $realtime, written_rate ? "200G" : "100G");
  endtask

  function automatic int ingress_pending();
    int count = 0;
    for (int trib = 0; trib < 32; trib++) begin
      for (int index = 0; index < ingress_expect[trib].size(); index++) begin
        if (ingress_expect[trib][index].block == 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int egress_pending();
    int count = 0;
    for (int trib = 0; trib < 32; trib++) begin
      for (int index = 0; index < egress_expect[trib].size(); index++) begin
        if ((egress_expect[trib][index] >> 8) == 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int directed_pending();
    int count = expected_cells.size();
    for (int trib = 0; trib < 32; trib++) begin
      count += expected_chunks[trib].size();
    end
    return count;
  endfunction

  // Wait until everything sent has left the port
  task automatic drain(int limit);
    int cycles = 0;
    ingress_on = 0;
    egress_on = 0;
    wait_offers();
    wait_cells_in();
    wait_writes();
    while ((ingress_pending() > 0 || egress_pending() > 0 || directed_pending() > 0) && cycles < limit) begin
      wait_core(16);
      cycles += 16;
    end
    wait_core(200);
    $display("%0.3f ns: drained, %0d runs and %0d bytes still expected", $realtime, ingress_pending(), egress_pending());
  endtask

  task automatic final_checks();
    for (int trib = 0; trib < 32; trib++) begin
      int runs = 0;
      int bytes = 0;
      for (int index = 0; index < ingress_expect[trib].size(); index++) begin
        runs += ingress_expect[trib][index].block == 0;
      end
      for (int index = 0; index < egress_expect[trib].size(); index++) begin
        bytes += (egress_expect[trib][index] >> 8) == 0;
      end
      if (runs > 0) begin
        fail($sformatf("%0d runs of ingress tributary %0d never left on cell_out", runs, trib));
      end
      if (bytes > 0) begin
        fail($sformatf("%0d bytes of egress tributary %0d never left on fr_out", bytes, trib));
      end
      if (expected_chunks[trib].size() > 0) begin
        fail($sformatf("%0d expected chunks of tributary %0d never came", expected_chunks[trib].size(), trib));
      end
    end
    if (expected_cells.size() > 0) begin
      fail($sformatf("%0d expected cells never came", expected_cells.size()));
    end
    if (cell_mid) begin
      fail("a cell stopped after its first beat");
    end
    settle_whole_cells(1);
    if (chunk_drops_exact && stat_chunk_drops !== 16'(expected_chunk_drops)) begin
      fail($sformatf("stat_chunk_drops is %0d, expected %0d", stat_chunk_drops, expected_chunk_drops));
    end
    if ($isunknown(stat_cell_drops) || stat_cell_drops < 16'(cell_drops_min) || stat_cell_drops > 16'(cell_drops_max)) begin
      fail($sformatf("stat_cell_drops is %0d, expected %0d to %0d", stat_cell_drops, cell_drops_min, cell_drops_max));
    end
    if (staging_conflicts + egress_conflicts[0] + egress_conflicts[1] > 0) begin
      fail("a memory row was read and written at the same edge");
    end
    $display("chunks in %0d, cells out %0d, cells in %0d, chunks out %0d, drops %0d chunks %0d cells (%0d to %0d expected)",
             chunks_accepted, cells_out, cells_taken, chunks_sent, stat_chunk_drops, stat_cell_drops, cell_drops_min,
             cell_drops_max);
  endtask

  function automatic void print_fill();
    $display("cells by runs: 1:%0d 2:%0d 3:%0d 4:%0d", run_histogram[1], run_histogram[2], run_histogram[3],
             run_histogram[4]);
    $display("cells by bytes: 1-16:%0d 17-32:%0d 33-48:%0d 49-63:%0d 64:%0d", fill_histogram[0], fill_histogram[1],
             fill_histogram[2], fill_histogram[3], fill_histogram[4]);
  endfunction

  // Throughput over a window
  real ingress_gbps;
  real egress_gbps;
  real accepted_share;

  task automatic measure(real duration);
    ingress_window_bytes = 0;
    accepted_window_bytes = 0;
    accepted_window_chunks = 0;
    egress_window_bytes = 0;
    line_window_cycles = 0;
    short_window_chunks = 0;
    window_cells = 0;
    window_cell_bytes = 0;
    measuring = 1;
    #(duration);
    measuring = 0;
    ingress_gbps = 8.0 * ingress_window_bytes / duration;
    egress_gbps = 8.0 * egress_window_bytes / duration;
    accepted_share = line_window_cycles > 0 ? 1.0 * accepted_window_chunks / line_window_cycles : 0.0;
    $display("%0.3f ns: over %0.0f ns cell_out carried %0.1f Gb/s, fr_in took %0.1f Gb/s in %0.1f%% of line cycles, fr_out carried %0.1f Gb/s with %0d short chunks",
             $realtime, duration, ingress_gbps, 8.0 * accepted_window_bytes / duration, 100.0 * accepted_share,
             egress_gbps, short_window_chunks);
  endtask

  function automatic int pick(int list [$]);
    return list[random_below(list.size())];
  endfunction

  function automatic offer_t make_offer(int trib, int count);
    offer_t offer;
    offer.trib = trib;
    offer.count = count;
    offer.idle = 0;
    offer.data = noise();
    for (int index = 0; index < 32 && index < count; index++) begin
      offer.data[8*index +: 8] = stream_byte(1, trib, ingress_position[trib] + index);
    end
    ingress_position[trib] += count;
    ingress_chunks_made[trib]++;
    return offer;
  endfunction

  function automatic offer_t next_offer();
    int trib;
    int count;
    trib = pick(ingress_tribs);
    case (ingress_count_kind)
      1: count = 1 + random_below(32);
      2: count = chance(3) ? (chance(50) ? 0 : 33 + random_below(31)) : 1 + random_below(32);
      3: count = ingress_chunks_made[trib] == 0 ? 31 : 32;
      default: count = 32;
    endcase
    return make_offer(trib, count);
  endfunction

  function automatic logic [575:0] make_cell(int runs, int etribs [4], int fills [4], int src);
    logic [575:0] cell_word;
    int offset;
    cell_word = '0;
    cell_word[6:4] = src[2:0];
    cell_word[11:10] = runs - 1;
    offset = 0;
    for (int run = 0; run < runs; run++) begin
      cell_word[12 + 10*run +: 5] = etribs[run][4:0];
      cell_word[17 + 10*run +: 5] = fills[run][4:0];
      for (int index = 0; index < fills[run]; index++) begin
        cell_word[64 + 8*(offset + index) +: 8] = stream_byte(2, etribs[run], egress_position[etribs[run]]++);
      end
      offset += fills[run];
    end
    return cell_word;
  endfunction

  // Build a cell as another port's packer would, from two chunks of one or two runs each
  function automatic logic [575:0] packed_cell(int first, int second, int first_count, int second_count, int src);
    int etribs [4];
    int fills [4];
    int runs = 0;
    int tribs [2];
    int counts [2];
    tribs = '{first, second};
    counts = '{first_count, second_count};
    for (int chunk = 0; chunk < 2; chunk++) begin
      etribs[runs] = tribs[chunk];
      fills[runs] = counts[chunk] > 16 ? 16 : counts[chunk];
      runs++;
      if (counts[chunk] > 16) begin
        etribs[runs] = tribs[chunk];
        fills[runs] = counts[chunk] - 16;
        runs++;
      end
    end
    return make_cell(runs, etribs, fills, src);
  endfunction

  function automatic logic [575:0] next_cell();
    int etribs [4];
    int fills [4];
    int runs;
    int room;
    int first;
    int second;
    case (egress_kind)
      1: begin
        runs = 1 + random_below(4);
        room = 64;
        for (int run = 0; run < runs; run++) begin
          etribs[run] = pick(egress_tribs);
          fills[run] = 1 + random_below(room - (runs - run - 1) < 16 ? room - (runs - run - 1) : 16);
          room -= fills[run];
        end
        return make_cell(runs, etribs, fills, random_below(8));
      end
      2: begin
        if (chance(32)) begin
          for (int run = 0; run < 4; run++) begin
            etribs[run] = small_tribs[run];
            fills[run] = 8;
          end
          return make_cell(4, etribs, fills, 5);
        end
        return packed_cell(pick(egress_tribs), pick(egress_tribs), 32, 32, 1);
      end
      3: begin
        first = egress_tribs[egress_turn++ % egress_tribs.size()];
        second = egress_tribs[egress_turn++ % egress_tribs.size()];
        egress_chunks_made[first]++;
        egress_chunks_made[second]++;
        return packed_cell(first, second, egress_chunks_made[first] == 1 ? 31 : 32,
                           egress_chunks_made[second] == 1 && second != first ? 31 : 32, 2);
      end
      4: begin
        egress_turn++;
        first = (egress_turn % 2) * 8 + random_below(8);
        second = (egress_turn % 2) * 8 + random_below(8);
        return packed_cell(first, second, 32, 32, 1 + egress_turn % 2);
      end
      default: return packed_cell(pick(egress_tribs), pick(egress_tribs), 32, 32, 3);
    endcase
  endfunction

  task automatic start_traffic(bit ingress, bit egress);
    ingress_on = ingress;
    egress_on = egress;
    fork
      while (ingress_on) begin
        if (offers.size() < 6) begin
          offers.push_back(next_offer());
        end else begin
          @(core_edge);
        end
      end
      while (egress_on) begin
        if (cells_in.size() < 3) begin
          cells_in.push_back(next_cell());
        end else begin
          @(core_edge);
        end
      end
    join_none
  endtask

  // Maps
  function automatic int default_dst(int trib);
    return trib % 8;
  endfunction

  function automatic int default_etrib(int trib);
    return (7 * trib + 3) % 32;
  endfunction

  function automatic int entry(int dst, int etrib);
    return 256 | (etrib << 3) | dst;
  endfunction

  task automatic map_default();
    write_t write;
    for (int trib = 0; trib < 32; trib++) begin
      write.address = trib;
      write.data = entry(default_dst(trib), default_etrib(trib));
      writes.push_back(write);
    end
    wait_writes();
  endtask

  typedef int trib_list_t [$];

  function automatic trib_list_t all_tribs();
    trib_list_t list;
    for (int trib = 0; trib < 32; trib++) begin
      list.push_back(trib);
    end
    return list;
  endfunction

  // Resets
  task automatic boot();
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
    wait_core(30);
    judge = 1;
    if (stat_chunk_drops !== 16'd0 || stat_cell_drops !== 16'd0) begin
      fail("status counters are not 0 in reset");
    end
    #(core_period * (random_below(1000) / 1000.0));
    line_rst_n = 1'b1;
    #(core_period * (random_below(1000) / 1000.0));
    core_rst_n = 1'b1;
    wait_core(4);
    $display("%0.3f ns: reset released", $realtime);
  endtask

  task automatic open_port(bit rate);
    cfg_write(32, rate);
    wait_open();
  endtask

  // Line clock that the next core reset stops as it is asserted
  string stop_at_reset = "";

  task automatic core_reset(int cycles);
    #(core_period * (random_below(1000) / 1000.0));
    core_rst_n = 1'b0;
    if (stop_at_reset == "a") begin
      line_a_on = 0;
    end else if (stop_at_reset == "b") begin
      line_b_on = 0;
    end
    if (stop_at_reset != "") begin
      $display("%0.3f ns: line_%s_clk stopped at the core reset", $realtime, stop_at_reset);
      stop_at_reset = "";
    end
    reset_pulsed = 1;
    core_reset_time = $realtime;
    $display("%0.3f ns: core reset asserted", $realtime);
    mark_pending(0.0);

    // The plane slice is reset with the core, and its cell in progress is lost
    plane_reset = 1;
    cells_in.delete();
    cell_in_beat = 0;
    cell_in_busy = 0;
    writes.delete();
    cfg_busy = 0;
    rate_written = 0;
    rates_written = 0;
    for (int trib = 0; trib < 32; trib++) begin
      shadow_map[trib] = '0;
    end
    egress_mode = DISCARD;
    expected_chunk_drops = 0;
    cell_drops_min = 0;
    cell_drops_max = 0;
    wait_core(cycles);
    if (stat_chunk_drops !== 16'd0 || stat_cell_drops !== 16'd0) begin
      fail("status counters are not 0 in core reset");
    end
    #(core_period * (random_below(1000) / 1000.0));
    core_rst_n = 1'b1;
    plane_reset = 0;
    cell_mid = 0;
    $display("%0.3f ns: core reset released", $realtime);
  endtask

  task automatic line_reset(int cycles);
    logic rate_before;
    rate_before = rate_sel;
    line_rst_n = 1'b0;
    reset_pulsed = 1;
    line_reset_time = $realtime;
    $display("%0.3f ns: line reset asserted", $realtime);
    mark_pending(LINE_RESET_GRACE * core_period);
    line_reset_block = block_count;
    wait_core(cycles);
    #(core_period * (random_below(1000) / 1000.0));
    line_rst_n = 1'b1;
    line_release_time = $realtime;
    $display("%0.3f ns: line reset released", $realtime);
    wait_core(60);
    if (rate_sel !== rate_before) begin
      fail("rate_sel changed across a line reset");
    end
  endtask

  // Directed cases from the model
  int expected_file;

  task automatic load_phase();
    string line;
    string word;
    string reason;
    string kind;
    int since;
    expected_cell_t expected;
    logic [575:0] cell_word;
    chunk_t chunk;
    int trib;
    int count;
    int cell_index;
    logic [255:0] data;
    int cells;
    int drops;
    while ($fgets(line, expected_file)) begin
      void'($sscanf(line, "%s", word));
      if (word == "cell") begin
        void'($sscanf(line, "%s %h %s %s %d", word, cell_word, reason, kind, since));
        expected.value = cell_word;
        expected.timeout = reason == "timeout";
        expected.after_cell = kind == "cell";
        expected.since = since;
        expected_cells.push_back(expected);
      end else if (word == "chunk") begin
        void'($sscanf(line, "%s %d %d %s %d %h", word, trib, count, reason, cell_index, data));
        chunk.count = count;
        chunk.first_cell = cell_index;
        chunk.data = data;
        chunk.reason = reason == "full" ? FULL : (reason == "slots" ? SLOTS : TIMEOUT);
        expected_chunks[trib].push_back(chunk);
      end else if (word == "wait") begin
        void'($sscanf(line, "%s %d %d", word, cells, drops));
        return;
      end
    end
  endtask

  task automatic run_case(string name);
    string line;
    string word;
    int input_file;
    int first;
    int second;
    int third;
    logic [575:0] wide;
    offer_t offer;
    int phase = 0;
    int trib;
    int count;
    int idle;
    input_file = $fopen({"tests/cases/", name, ".in"}, "r");
    expected_file = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (input_file == 0 || expected_file == 0) begin
      fail($sformatf("cannot read tests/cases/%s.in and .exp", name));
      return;
    end
    directed_cells = 1;
    directed_chunks = 1;
    load_phase();
    while ($fgets(line, input_file)) begin
      void'($sscanf(line, "%s", word));
      if (word == "map") begin
        void'($sscanf(line, "%s %d %d %d", word, first, second, third));
        wait_quiet();
        cfg_write(first, entry(second, third));
      end else if (word == "unmap") begin
        void'($sscanf(line, "%s %d", word, first));
        wait_quiet();
        cfg_write(first, 0);
      end else if (word == "cfg") begin
        void'($sscanf(line, "%s %d %h", word, first, second));
        wait_quiet();
        cfg_write(first, second);
      end else if (word == "rate") begin
        void'($sscanf(line, "%s %d", word, first));
        open_port(first[0]);
      end else if (word == "chunk") begin
        void'($sscanf(line, "%s %d %d %h", word, trib, count, wide));
        offer.trib = trib;
        offer.count = count;
        offer.data = wide[255:0];
        offer.idle = 0;
        offers.push_back(offer);
      end else if (word == "gap") begin
        void'($sscanf(line, "%s %d", word, idle));
        offer.idle = idle;
        offers.push_back(offer);
      end else if (word == "send") begin
        void'($sscanf(line, "%s %h", word, wide));
        cells_in.push_back(wide);
      end else if (word == "idle") begin
        void'($sscanf(line, "%s %d", word, first));
        wait_core(first);
      end else if (word == "wait") begin
        phase++;
        drain(2000);
        if (directed_pending() > 0) begin
          fail($sformatf("%s phase %0d: %0d expected cells or chunks did not come", name, phase, directed_pending()));
          expected_cells.delete();
          for (int trib = 0; trib < 32; trib++) begin
            expected_chunks[trib].delete();
          end
        end
        if (stat_chunk_drops !== 16'(expected_chunk_drops)) begin
          fail($sformatf("%s phase %0d: stat_chunk_drops is %0d, expected %0d", name, phase, stat_chunk_drops,
                         expected_chunk_drops));
        end
        $display("%0.3f ns: %s phase %0d done, %0d cells so far", $realtime, name, phase, cells_out);
        load_phase();
      end
    end
    $fclose(input_file);
    $fclose(expected_file);
  endtask

  // Tests
  task automatic test_workload();
    boot();
    map_default();
    open_port(1);
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    if (corrupt == 5) begin
      fr_in_idle_percent = 5;
    end
    start_traffic(1, 1);
    #400.0;
    measure(10000.0);
    drain(4000);
    final_checks();
    print_fill();
    $display("FIGURE port_gbps %0.1f", ingress_gbps < egress_gbps ? ingress_gbps : egress_gbps);
    if (ingress_gbps < GOAL_GBPS || egress_gbps < GOAL_GBPS) begin
      fail($sformatf("throughput %0.1f Gb/s in, %0.1f Gb/s out, below %0.0f", ingress_gbps, egress_gbps, GOAL_GBPS));
    end
  endtask

  task automatic test_directed();
    boot();
    run_case(case_name);
    drain(2000);
    final_checks();
  endtask

  task automatic test_egress_short();
    boot();
    map_default();
    open_port(1);
    run_case("egress");
    directed_cells = 0;
    directed_chunks = 0;

    // A 31-byte chunk, then 32-byte chunks, on eight tributaries each way
    $display("%0.3f ns: 31-byte chunks followed by 32-byte chunks", $realtime);
    ingress_tribs = '{0, 3, 6, 9, 12, 17, 22, 29};
    egress_tribs = '{1, 4, 7, 10, 13, 18, 23, 30};
    ingress_count_kind = 3;
    egress_kind = 3;
    start_traffic(1, 1);
    #300.0;
    measure(6000.0);
    drain(4000);
    final_checks();
    if (ingress_gbps < GOAL_GBPS || egress_gbps < GOAL_GBPS) begin
      fail($sformatf("throughput %0.1f Gb/s in, %0.1f Gb/s out, below %0.0f", ingress_gbps, egress_gbps, GOAL_GBPS));
    end
  endtask

  task automatic test_mix_r1();
    real mean_fill;
    boot();
    for (int trib = 0; trib < 8; trib++) begin
      cfg_write(trib, entry(4, 8 + trib));
    end

    // A 100G port sends 32-byte chunks to one destination
    open_port(0);
    ingress_tribs = '{0, 1, 2, 3, 4, 5, 6, 7};
    start_traffic(1, 0);
    #600.0;
    measure(4000.0);
    mean_fill = window_cells > 0 ? 1.0 * window_cell_bytes / window_cells : 0.0;
    $display("100G ingress: %0d cells of %0.1f bytes on average", window_cells, mean_fill);
    print_fill();
    if (accepted_share < 0.97) begin
      fail($sformatf("fr_in took a chunk in %0.1f%% of line cycles at 100G", 100.0 * accepted_share));
    end
    if (mean_fill < 60.0) begin
      fail($sformatf("cells carry %0.1f bytes on average from a 100G port, so two such ports cannot fill 200G", mean_fill));
    end
    drain(2000);

    // Two 100G sources fill this port at 200G
    open_port(1);
    egress_kind = 4;
    start_traffic(0, 1);
    #300.0;
    measure(6000.0);
    drain(4000);
    final_checks();
    if (egress_gbps < GOAL_GBPS) begin
      fail($sformatf("two 100G sources reach %0.1f Gb/s on fr_out, below %0.0f", egress_gbps, GOAL_GBPS));
    end
  endtask

  task automatic test_mix_r3();
    boot();
    open_port(1);
    egress_tribs = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    small_tribs = '{20, 21, 22, 23};
    egress_kind = 2;
    start_traffic(0, 1);
    #300.0;
    measure(8000.0);
    drain(4000);
    final_checks();
    if (egress_gbps < GOAL_GBPS) begin
      fail($sformatf("8-byte and 32-byte mix reaches %0.1f Gb/s on fr_out, below %0.0f", egress_gbps, GOAL_GBPS));
    end
  endtask

  task automatic test_remap();
    realtime write_time;
    int reads_before;
    int writes_before;
    bit held_seen;
    write_t write;
    boot();
    for (int trib = 0; trib < 9; trib++) begin
      cfg_write(trib, entry(default_dst(trib), trib + 8));
    end
    cfg_write(10, entry(3, 30));
    open_port(1);

    // Unmapped tributaries and bad counts among good chunks
    $display("%0.3f ns: unmapped tributaries and bad counts", $realtime);
    for (int index = 0; index < 40; index++) begin
      offers.push_back(make_offer(index % 9, 1 + random_below(32)));
      if (index % 8 == 0) begin
        offers.push_back(make_offer(9, 32));
      end
      if (index % 13 == 0) begin
        offers.push_back(make_offer(18, 1 + random_below(32)));
      end
      if (index % 10 == 0) begin
        offers.push_back(make_offer(3, index % 20 == 0 ? 0 : 33 + index % 31));
      end
    end
    drain(2000);
    if (stat_chunk_drops !== 16'(expected_chunk_drops) || expected_chunk_drops != 13) begin
      fail($sformatf("stat_chunk_drops is %0d after 13 bad chunks", stat_chunk_drops));
    end

    // Map write while the tributary has chunks staged
    $display("%0.3f ns: map write held behind staged chunks", $realtime);
    offers.push_back(make_offer(5, 8));
    offers.push_back(make_offer(5, 8));
    wait_quiet();
    reads_before = staging_row_reads[5];
    writes_before = staging_row_writes[5];
    cfg_write(5, entry(2, 29));
    write_time = $realtime;
    write.address = 10;
    write.data = entry(3, 30);
    writes.push_back(write);
    offers.push_back(make_offer(5, 12));
    for (int index = 0; index < 10; index++) begin
      offers.push_back(make_offer(index % 5, 32));
    end
    fr_in_ready_low_seen = 0;
    held_seen = 0;
    while (staging_row_reads[5] < reads_before + 2) begin
      @(core_edge);
      if ($realtime > write_time + 2.0 * core_period && cfg_ready === 1'b0) begin
        held_seen = 1;
      end
      if ($realtime > write_time + 2.0 * core_period && cfg_ready === 1'b1) begin
        fail_once("cfg_ready is high while a map write waits for staged chunks");
      end
      if (staging_row_writes[5] != writes_before) begin
        fail("a new chunk of the remapped tributary was staged before the old ones left");
        writes_before = staging_row_writes[5];
      end
      if ($realtime > write_time + 1000.0) begin
        fail("the staged chunks of the remapped tributary did not leave");
        break;
      end
    end
    if (writes.size() == 0) begin
      fail("a second write was taken while the first was held");
    end
    if (!held_seen) begin
      fail("cfg_ready did not fall for the held write");
    end
    if (!fr_in_ready_low_seen) begin
      fail("fr_in_ready did not fall while the head chunk waited");
    end
    drain(2000);

    // Writes above the rate register are taken and change nothing
    $display("%0.3f ns: writes to addresses 33 to 63", $realtime);
    begin
      int moves;
      moves = rate_moves;
      for (int address = 33; address < 64; address++) begin
        cfg_write(address, address == 40 ? 0 : 9'h1FF);
      end
      for (int index = 0; index < 12; index++) begin
        offers.push_back(make_offer(index % 9, 32));
      end
      drain(2000);
      if (rate_moves != moves) begin
        fail("a write above address 32 moved rate_sel");
      end
    end

    // Map change and unmap on idle tributaries
    $display("%0.3f ns: map change and unmap on idle tributaries", $realtime);
    cfg_write(6, entry(7, 1));
    cfg_write(7, 0);
    for (int index = 0; index < 4; index++) begin
      offers.push_back(make_offer(6, 20));
      offers.push_back(make_offer(7, 20));
    end
    drain(2000);

    // Eight runs of each destination in turn wait behind cells that cell_out
    // holds, and must leave on the run threshold once it is released
    for (int dst = 0; dst < 8; dst++) begin
      $display("%0.3f ns: eight staged runs of destination %0d behind a held cell_out", $realtime, dst);
      cfg_write(16, entry(dst, 16));
      for (int trib = 24; trib < 28; trib++) begin
        cfg_write(trib, entry((dst + 4) % 8, trib));
      end
      cell_out_hold = 1;
      for (int index = 0; index < 16; index++) begin
        offers.push_back(make_offer(24 + index % 4, 32));
      end
      wait_offers();
      writes_before = staging_row_writes[16];
      reads_before = staging_row_reads[16];
      for (int index = 0; index < 4; index++) begin
        offers.push_back(make_offer(16, 24));
      end
      write_time = $realtime;
      while (staging_row_writes[16] < writes_before + 4 && $realtime < write_time + 500.0) begin
        @(core_edge);
      end
      wait_core(8);
      if (staging_row_writes[16] < writes_before + 4 || staging_row_reads[16] != reads_before) begin
        fail($sformatf("the chunks of destination %0d were not all staged, or were read, while cell_out was held", dst));
      end
      cell_out_hold = 0;
      write_time = $realtime;
      while (ingress_expect[16].size() > 0 && $realtime < write_time + 400.0 * core_period) begin
        @(core_edge);
      end
      if ($realtime - write_time > STAGED_RUNS_LIMIT * core_period) begin
        fail($sformatf("the staged runs of destination %0d left %0.1f cycles after cell_out was released, expected at most %0d",
                       dst, ($realtime - write_time) / core_period, STAGED_RUNS_LIMIT));
      end else begin
        $display("%0.3f ns: they left %0.1f cycles after the release", $realtime, ($realtime - write_time) / core_period);
      end
      drain(2000);
    end
    final_checks();
  endtask

  task automatic test_rate();
    int moves;
    int closed_cycles;
    boot();
    map_default();
    open_port(1);
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    fr_out_stall_percent = 40;
    start_traffic(1, 1);
    #500.0;
    $display("%0.3f ns: rate write equal to the rate in use", $realtime);
    moves = rate_moves;
    closed_cycles = 0;
    cfg_write(32, 1);
    repeat (400) begin
      @(framer_edge);
      closed_cycles += fr_in_ready !== 1'b1;
    end
    if (rate_moves != moves || closed_cycles > 40) begin
      fail($sformatf("a write of the rate in use moved rate_sel %0d times and held fr_in_ready low for %0d of 400 cycles",
                     rate_moves - moves, closed_cycles));
    end
    #500.0;
    $display("%0.3f ns: rate write to 100G during traffic", $realtime);
    cfg_write(32, 0);
    wait_open();
    #1500.0;
    $display("%0.3f ns: rate write to 200G during traffic", $realtime);
    cfg_write(32, 1);
    wait_open();
    #1000.0;
    $display("%0.3f ns: rate writes to 100G and back to 200G", $realtime);
    cfg_write(32, 0);
    wait_core(3);
    cfg_write(32, 1);
    wait_open();
    while (rate_sel !== 1'b1 || rate_ack !== 1'b1) begin
      @(framer_edge);
    end
    #1000.0;

    // A write that lands after rate_sel has moved waits for the framer to
    // acknowledge the change in progress
    $display("%0.3f ns: rate write to 200G while the change to 100G waits for rate_ack", $realtime);
    cfg_write(32, 0);
    while (rate_sel !== 1'b0) begin
      @(core_edge);
    end
    cfg_write(32, 1);
    if (rate_ack !== 1'b1) begin
      fail("the framer acknowledged 100G before the second write was taken, so the case was not reached");
    end
    while (rate_sel !== 1'b1) begin
      @(core_edge);
      if (rate_sel === 1'b1 && rate_ack !== (corrupt == 9 ? 1'b1 : 1'b0)) begin
        fail("rate_sel moved to 200G before the framer acknowledged 100G");
      end
    end
    wait_open();
    #1000.0;
    drain(4000);
    final_checks();
    if (rate_sel !== 1'b1) begin
      fail("rate_sel does not show the last rate written");
    end
  endtask

  task automatic test_core_reset();
    int discarded;
    boot();
    map_default();
    open_port(1);
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    start_traffic(1, 1);
    #1500.0;

    // Reset the core alone while the framer keeps offering a chunk
    egress_on = 0;
    core_reset(40);

    // Data cells and a write in the first cycle after release
    for (int index = 0; index < 6; index++) begin
      cells_in.push_back(next_cell());
    end
    map_default();
    wait_cells_in();
    discarded = cell_drops_min;
    if (discarded != 6) begin
      fail($sformatf("%0d of 6 data cells were taken before the rate write", discarded));
    end
    wait_core(4);
    if (stat_cell_drops !== 16'd6) begin
      fail($sformatf("stat_cell_drops is %0d after 6 cells for a closed port", stat_cell_drops));
    end
    open_port(1);
    start_traffic(1, 1);
    #1500.0;
    drain(4000);
    final_checks();
  endtask

  task automatic test_line_reset();
    int taken;
    boot();
    map_default();
    open_port(1);
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    start_traffic(1, 1);
    #1000.0;

    // Between the two beats of a cell on cell_out
    $display("%0.3f ns: line reset between the beats of cell_out", $realtime);
    @(cell_out_first_beat);
    #(DRIVE_DELAY / 2.0);
    cell_out_hold = 1;
    fork
      begin
        wait_core(3);
        cell_out_hold = 0;
      end
    join_none
    taken = cells_taken;
    line_reset(150);
    if (cells_taken - taken < 20) begin
      fail($sformatf("only %0d cells were taken on cell_in during a line reset", cells_taken - taken));
    end
    #1000.0;

    // Between the two beats of a cell on cell_in
    $display("%0.3f ns: line reset between the beats of cell_in", $realtime);
    cell_in_hold_second = 1;
    @(cell_in_first_beat);
    #(DRIVE_DELAY / 2.0);
    fork
      begin
        int taken_before;
        wait_core(2);
        taken_before = cells_taken;
        cell_in_hold_second = 0;
        wait_core(20);
        if (cells_taken == taken_before) begin
          fail("the second beat of a started cell was not taken during line reset");
        end
      end
    join_none
    line_reset(150);
    #1000.0;

    // At a random moment, with a write during the reset
    $display("%0.3f ns: line reset at a random moment", $realtime);
    #(random_below(5000) / 1000.0);
    fork
      begin
        realtime start;
        wait_core(30);
        start = $realtime;
        cfg_write(0, entry(default_dst(0), default_etrib(0)));
        if ($realtime - start > 20.0 * core_period) begin
          fail("a write during line reset waited more than 20 cycles");
        end
      end
    join_none
    line_reset(200);
    #1000.0;
    drain(4000);
    final_checks();
  endtask

  task automatic test_random();
    int pairs [$];
    int slot;
    int rate;
    rate = seed % 2;
    boot();

    // Map 28 tributaries to distinct destination and tributary pairs
    for (int pair = 0; pair < 256; pair++) begin
      pairs.push_back(pair);
    end
    ingress_tribs.delete();
    for (int trib = 0; trib < 32; trib++) begin
      ingress_tribs.push_back(trib);
      if (trib % 8 != 5) begin
        slot = random_below(pairs.size());
        cfg_write(trib, entry(pairs[slot] / 32, pairs[slot] % 32));
        pairs.delete(slot);
      end
    end
    open_port(rate[0]);
    egress_tribs = all_tribs();
    ingress_count_kind = 2;
    egress_kind = 1;
    fr_in_idle_percent = 20;
    fr_out_stall_percent = 30;
    cell_in_idle_percent = 20;
    cell_out_stall_percent = 30;
    start_traffic(1, 1);

    // Hold cell_out for long stretches, so that staging and the packer fill up
    fork
      repeat (6) begin
        #(300.0 + random_below(700));
        cell_out_hold = 1;
        wait_core(60 + random_below(100));
        cell_out_hold = 0;
      end
    join_none
    #8000.0;
    drain(6000);
    final_checks();
  endtask

  // A rate written soon after a core reset, while the framer still moves
  // back to line_b_clk, must wait for its acknowledgement of 0
  task automatic test_reset_rate();
    int offsets [6];
    int tribs [8];
    longint accepted_before;
    int matched_before;
    int accepted;
    int staged;
    int dropped;
    realtime limit;
    write_t write;
    offsets = '{0, 4, 12, 25, 45, 80};
    tribs = '{0, 1, 2, 3, 28, 29, 30, 31};
    boot();
    map_default();
    open_port(1);
    chunk_drops_exact = 0;
    for (int trib = 0; trib < 32; trib++) begin
      racing_map[trib] = entry(default_dst(trib), default_etrib(trib));
    end

    foreach (offsets[index]) begin
      // Start from an open 200G port whose framer acknowledges 1, off the core edges
      limit = $realtime + 2000.0;
      @(framer_edge);
      while ((rate_ack !== 1'b1 || !port_open_seen) && $realtime < limit) begin
        @(framer_edge);
      end
      if (rate_ack !== 1'b1 || !port_open_seen) begin
        fail("the port was not open at 200G before the core reset");
        return;
      end
      framer_move_cycles = 16 + random_below(9);
      $display("%0.3f ns: core reset, rate write %0d core cycles after it, framer moves in %0d line cycles",
               $realtime, offsets[index], framer_move_cycles);
      core_reset(10);
      wait_core(offsets[index]);

      // Write the rate, then the map, and offer chunks at once
      accepted_before = chunks_accepted;
      matched_before = runs_matched;
      racing_chunks = 0;
      map_racing = 1;
      write.address = 32;
      write.data = 1;
      writes.push_back(write);
      for (int trib = 0; trib < 32; trib++) begin
        write.address = trib;
        write.data = racing_map[trib];
        writes.push_back(write);
      end
      for (int round = 0; round < 3; round++) begin
        foreach (tribs[position]) begin
          offers.push_back(make_offer(tribs[position], 32));
        end
      end
      wait_open();
      drain(2000);
      map_racing = 0;

      // Count each chunk that was never staged as dropped once
      for (int trib = 0; trib < 32; trib++) begin
        while (ingress_expect[trib].size() > 0 && ingress_expect[trib][0].block != 0) begin
          void'(ingress_expect[trib].pop_front());
        end
      end
      accepted = int'(chunks_accepted - accepted_before);
      staged = (runs_matched - matched_before) / 2;
      dropped = accepted - staged;
      $display("%0.3f ns: %0d chunks taken, %0d staged, %0d dropped, %0d taken before their map entry, stat_chunk_drops %0d",
               $realtime, accepted, staged, dropped, racing_chunks, stat_chunk_drops);
      if (stat_chunk_drops !== 16'(dropped)) begin
        fail($sformatf("stat_chunk_drops is %0d for %0d dropped chunks, with the rate written %0d core cycles after the core reset",
                       stat_chunk_drops, dropped, offsets[index]));
      end
    end
    framer_move_cycles = 4;
    final_checks();
  endtask

  // Chunks of several destinations wait behind a held cell_out for longer
  // than the cell timeout, and no cell may then open with nothing staged
  task automatic test_empty_cell();
    int destinations [$];
    int hold_cycles;
    int cells_before;
    boot();
    map_default();
    open_port(1);
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: destinations = '{1, 4, 6};
        1: destinations = '{0, 1, 2, 3, 4, 5};
        default: destinations = '{0, 3, 5, 7};
      endcase
      hold_cycles = 300 + 50 * round;
      $display("%0.3f ns: four chunks for each of %0d destinations behind cell_out held for %0d cycles", $realtime,
               destinations.size(), hold_cycles);
      cell_out_hold = 1;
      cells_before = cells_out;
      for (int chunk = 0; chunk < 4; chunk++) begin
        foreach (destinations[index]) begin
          offers.push_back(make_offer(destinations[index] + 8 * round, 32));
        end
      end
      wait_offers();
      wait_core(hold_cycles);
      if (cells_out != cells_before) begin
        fail("a cell left while cell_out_ready was low");
      end
      cell_out_hold = 0;
      drain(2000);
      $display("%0.3f ns: %0d cells left after the release", $realtime, cells_out - cells_before);
    end
    final_checks();
    print_fill();
  endtask

  // A line clock idle from power-up, or stopped at a core reset, must not
  // keep the port from opening on the other one
  task automatic open_with_traffic(bit rate, output bit opened);
    map_default();
    open_port(rate);
    opened = port_open_seen;
    if (!opened) begin
      $display("%0.3f ns: still closed at %s with line_a_clk %s and line_b_clk %s: rate_sel %b, rate_ack %b", $realtime,
               rate ? "200G" : "100G", line_a_on ? "running" : "stopped", line_b_on ? "running" : "stopped", rate_sel,
               rate_ack);
      return;
    end
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    start_traffic(1, 1);
    #1200.0;
    drain(4000);
    $display("%0.3f ns: traffic at %s done, %0d cells out and %0d chunks out so far", $realtime, rate ? "200G" : "100G",
             cells_out, chunks_sent);
  endtask

  task automatic test_idle_clock();
    bit rate;
    bit opened;
    rate = idle_clock == "b";
    if (idle_clock == "a") begin
      line_a_on = 0;
    end else begin
      line_b_on = 0;
    end
    $display("%0.3f ns: line_%s_clk idle from here, port at %s", $realtime, idle_clock, rate ? "200G" : "100G");
    boot();
    open_with_traffic(rate, opened);

    // Start the idle clock and stop the one in use at a core reset
    if (opened) begin
      $display("%0.3f ns: line_%s_clk starts", $realtime, idle_clock);
      line_a_on = 1;
      line_b_on = 1;
      stop_at_reset = rate ? "a" : "b";
      core_reset(20);
      open_with_traffic(!rate, opened);
    end

    // Swap back, so that each side's gate is left open by a stopped clock once
    if (opened) begin
      $display("%0.3f ns: line_%s_clk starts again", $realtime, rate ? "a" : "b");
      line_a_on = 1;
      line_b_on = 1;
      stop_at_reset = rate ? "b" : "a";
      core_reset(20);
      open_with_traffic(rate, opened);
    end

    // A port that stayed closed holds its chunks and cells, which are not judged
    line_a_on = 1;
    line_b_on = 1;
    if (opened) begin
      final_checks();
    end
  endtask

  // Line resets at random phases of core_clk in mid-traffic
  task automatic test_line_reset_phase();
    real phase;
    boot();
    map_default();
    open_port(1);
    ingress_tribs = all_tribs();
    egress_tribs = all_tribs();
    start_traffic(1, 1);
    #600.0;
    for (int index = 0; index < 12; index++) begin
      @(core_edge);
      phase = random_below(1000) / 1000.0;
      #(phase * core_period);
      $display("%0.3f ns: line reset %0d at %0.3f of the core cycle", $realtime, index + 1, phase);
      line_reset(10 + random_below(60));
      #(200.0 + random_below(300));
    end
    drain(4000);
    final_checks();
  endtask

  // Put the bench back to its state at time 0 between the tests of one run
  task automatic restart_bench();
    ingress_on = 0;
    egress_on = 0;
    line_a_on = 1;
    line_b_on = 1;
    judge = 0;
    directed_cells = 0;
    directed_chunks = 0;
    rate_written = 0;
    written_rate = 0;
    rates_written = 0;
    inverse_map.delete();
    egress_mode = DISCARD;
    line_reset_time = 0;
    line_release_time = 0;
    line_reset_block = 0;
    reset_pulsed = 1;
    offers.delete();
    cells_in.delete();
    writes.delete();
    expected_cells.delete();
    offer_times.delete();
    cell_times.delete();
    cell_in_times.delete();
    whole_cells.delete();
    for (int trib = 0; trib < 32; trib++) begin
      shadow_map[trib] = '0;
      ingress_expect[trib].delete();
      egress_expect[trib].delete();
      discarded_bytes[trib].delete();
      dropped_bytes[trib].delete();
      expected_chunks[trib].delete();
      ingress_chunks_made[trib] = 0;
      egress_chunks_made[trib] = 0;
    end
    expected_chunk_drops = 0;
    cell_drops_min = 0;
    cell_drops_max = 0;
    chunk_drops_exact = 1;
    measuring = 0;
    for (int bin = 0; bin < 5; bin++) begin
      run_histogram[bin] = 0;
      fill_histogram[bin] = 0;
    end
    cells_out = 0;
    chunks_accepted = 0;
    chunks_sent = 0;
    cells_taken = 0;
    ingress_count_kind = 0;
    ingress_tribs.delete();
    egress_kind = 0;
    egress_tribs.delete();
    small_tribs.delete();
    egress_turn = 0;
    fr_in_busy = 0;
    offer_idle = 0;
    fr_in_idle_percent = 0;
    fr_out_stall_percent = 0;
    fr_out_waiting = 0;
    framer_move_cycles = 4;
    map_racing = 0;
    stop_at_reset = "";
    cfg_busy = 0;
    cell_in_busy = 0;
    cell_in_beat = 0;
    cell_in_idle_percent = 0;
    cell_out_stall_percent = 0;
    cell_out_hold = 0;
    cell_in_hold_second = 0;
    cell_mid = 0;
    out_waiting = 0;
    wait_core(2);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "directed": test_directed();
      "egress_short": test_egress_short();
      "mix_r1": test_mix_r1();
      "mix_r3": test_mix_r3();
      "remap": test_remap();
      "rate": test_rate();
      "core_reset": test_core_reset();
      "line_reset": test_line_reset();
      "random": test_random();
      "reset_rate": test_reset_rate();
      "empty_cell": test_empty_cell();
      "idle_clock": test_idle_clock();
      "line_reset_phase": test_line_reset_phase();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run
  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("idle=%s", idle_clock));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (4) void'(random_word());
    core_phase = random_below(700) / 1000.0;
    line_a_phase = random_below(1100) / 1000.0;
    line_b_phase = random_below(2300) / 1000.0;
    for (int trib = 0; trib < 32; trib++) begin
      shadow_map[trib] = '0;
      ingress_position[trib] = 0;
      egress_position[trib] = 0;
      ingress_chunks_made[trib] = 0;
      egress_chunks_made[trib] = 0;
      staging_row_reads[trib] = 0;
      staging_row_writes[trib] = 0;
    end
    for (int bin = 0; bin < 5; bin++) begin
      run_histogram[bin] = 0;
      fill_histogram[bin] = 0;
    end
    watchdog = 60000.0;
    fork
      begin
        #(watchdog);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    $display("test %s seed %0d, core_clk %0.4f ns", test_name, seed, core_period);

    // Run the tests of a comma-separated list in turn
    begin
      string names [$];
      int start;
      int errors_before;
      start = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          names.push_back(test_name.substr(start, index - 1));
          start = index + 1;
        end
      end
      foreach (names[index]) begin
        if (index > 0) begin
          restart_bench();
          $display("%0.3f ns: test %s", $realtime, names[index]);
        end
        errors_before = errors;
        run_test(names[index]);
        $display("%0.3f ns: test %s done with %0d errors", $realtime, names[index], errors - errors_before);
      end
    end
    finish_run();
  end

endmodule
