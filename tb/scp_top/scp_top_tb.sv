// Top-level testbench
`timescale 1ns/1ps

module scp_top_tb;
  import scp_top_tb_pkg::*;

  // Pins
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic line_a_clk [PORTS];
  logic line_b_clk [PORTS];
  logic line_rst_n [PORTS];
  logic fr_in_valid [PORTS];
  logic fr_in_ready [PORTS];
  logic [4:0] fr_in_trib [PORTS];
  logic [5:0] fr_in_count [PORTS];
  logic [255:0] fr_in_data [PORTS];
  logic fr_out_valid [PORTS];
  logic fr_out_ready [PORTS];
  logic [4:0] fr_out_trib [PORTS];
  logic [5:0] fr_out_count [PORTS];
  logic [255:0] fr_out_data [PORTS];
  logic rate_sel [PORTS];
  logic rate_ack [PORTS];
  logic fab_out_valid [PLANES];
  logic fab_out_ready [PLANES];
  logic [575:0] fab_out_data [PLANES];
  logic fab_in_valid [PLANES];
  logic fab_in_ready [PLANES];
  logic [575:0] fab_in_data [PLANES];
  logic [4:0] stat_addr;
  logic [15:0] stat_data;

  scp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .line_a_clk_0(line_a_clk[0]),
    .line_b_clk_0(line_b_clk[0]),
    .line_rst_n_0(line_rst_n[0]),
    .fr0_in_valid(fr_in_valid[0]),
    .fr0_in_ready(fr_in_ready[0]),
    .fr0_in_trib(fr_in_trib[0]),
    .fr0_in_count(fr_in_count[0]),
    .fr0_in_data(fr_in_data[0]),
    .fr0_out_valid(fr_out_valid[0]),
    .fr0_out_ready(fr_out_ready[0]),
    .fr0_out_trib(fr_out_trib[0]),
    .fr0_out_count(fr_out_count[0]),
    .fr0_out_data(fr_out_data[0]),
    .rate_sel_0(rate_sel[0]),
    .rate_ack_0(rate_ack[0]),
    .line_a_clk_1(line_a_clk[1]),
    .line_b_clk_1(line_b_clk[1]),
    .line_rst_n_1(line_rst_n[1]),
    .fr1_in_valid(fr_in_valid[1]),
    .fr1_in_ready(fr_in_ready[1]),
    .fr1_in_trib(fr_in_trib[1]),
    .fr1_in_count(fr_in_count[1]),
    .fr1_in_data(fr_in_data[1]),
    .fr1_out_valid(fr_out_valid[1]),
    .fr1_out_ready(fr_out_ready[1]),
    .fr1_out_trib(fr_out_trib[1]),
    .fr1_out_count(fr_out_count[1]),
    .fr1_out_data(fr_out_data[1]),
    .rate_sel_1(rate_sel[1]),
    .rate_ack_1(rate_ack[1]),
    .line_a_clk_2(line_a_clk[2]),
    .line_b_clk_2(line_b_clk[2]),
    .line_rst_n_2(line_rst_n[2]),
    .fr2_in_valid(fr_in_valid[2]),
    .fr2_in_ready(fr_in_ready[2]),
    .fr2_in_trib(fr_in_trib[2]),
    .fr2_in_count(fr_in_count[2]),
    .fr2_in_data(fr_in_data[2]),
    .fr2_out_valid(fr_out_valid[2]),
    .fr2_out_ready(fr_out_ready[2]),
    .fr2_out_trib(fr_out_trib[2]),
    .fr2_out_count(fr_out_count[2]),
    .fr2_out_data(fr_out_data[2]),
    .rate_sel_2(rate_sel[2]),
    .rate_ack_2(rate_ack[2]),
    .line_a_clk_3(line_a_clk[3]),
    .line_b_clk_3(line_b_clk[3]),
    .line_rst_n_3(line_rst_n[3]),
    .fr3_in_valid(fr_in_valid[3]),
    .fr3_in_ready(fr_in_ready[3]),
    .fr3_in_trib(fr_in_trib[3]),
    .fr3_in_count(fr_in_count[3]),
    .fr3_in_data(fr_in_data[3]),
    .fr3_out_valid(fr_out_valid[3]),
    .fr3_out_ready(fr_out_ready[3]),
    .fr3_out_trib(fr_out_trib[3]),
    .fr3_out_count(fr_out_count[3]),
    .fr3_out_data(fr_out_data[3]),
    .rate_sel_3(rate_sel[3]),
    .rate_ack_3(rate_ack[3]),
    .line_a_clk_4(line_a_clk[4]),
    .line_b_clk_4(line_b_clk[4]),
    .line_rst_n_4(line_rst_n[4]),
    .fr4_in_valid(fr_in_valid[4]),
    .fr4_in_ready(fr_in_ready[4]),
    .fr4_in_trib(fr_in_trib[4]),
    .fr4_in_count(fr_in_count[4]),
    .fr4_in_data(fr_in_data[4]),
    .fr4_out_valid(fr_out_valid[4]),
    .fr4_out_ready(fr_out_ready[4]),
    .fr4_out_trib(fr_out_trib[4]),
    .fr4_out_count(fr_out_count[4]),
    .fr4_out_data(fr_out_data[4]),
    .rate_sel_4(rate_sel[4]),
    .rate_ack_4(rate_ack[4]),
    .line_a_clk_5(line_a_clk[5]),
    .line_b_clk_5(line_b_clk[5]),
    .line_rst_n_5(line_rst_n[5]),
    .fr5_in_valid(fr_in_valid[5]),
    .fr5_in_ready(fr_in_ready[5]),
    .fr5_in_trib(fr_in_trib[5]),
    .fr5_in_count(fr_in_count[5]),
    .fr5_in_data(fr_in_data[5]),
    .fr5_out_valid(fr_out_valid[5]),
    .fr5_out_ready(fr_out_ready[5]),
    .fr5_out_trib(fr_out_trib[5]),
    .fr5_out_count(fr_out_count[5]),
    .fr5_out_data(fr_out_data[5]),
    .rate_sel_5(rate_sel[5]),
    .rate_ack_5(rate_ack[5]),
    .line_a_clk_6(line_a_clk[6]),
    .line_b_clk_6(line_b_clk[6]),
    .line_rst_n_6(line_rst_n[6]),
    .fr6_in_valid(fr_in_valid[6]),
    .fr6_in_ready(fr_in_ready[6]),
    .fr6_in_trib(fr_in_trib[6]),
    .fr6_in_count(fr_in_count[6]),
    .fr6_in_data(fr_in_data[6]),
    .fr6_out_valid(fr_out_valid[6]),
    .fr6_out_ready(fr_out_ready[6]),
    .fr6_out_trib(fr_out_trib[6]),
    .fr6_out_count(fr_out_count[6]),
    .fr6_out_data(fr_out_data[6]),
    .rate_sel_6(rate_sel[6]),
    .rate_ack_6(rate_ack[6]),
    .line_a_clk_7(line_a_clk[7]),
    .line_b_clk_7(line_b_clk[7]),
    .line_rst_n_7(line_rst_n[7]),
    .fr7_in_valid(fr_in_valid[7]),
    .fr7_in_ready(fr_in_ready[7]),
    .fr7_in_trib(fr_in_trib[7]),
    .fr7_in_count(fr_in_count[7]),
    .fr7_in_data(fr_in_data[7]),
    .fr7_out_valid(fr_out_valid[7]),
    .fr7_out_ready(fr_out_ready[7]),
    .fr7_out_trib(fr_out_trib[7]),
    .fr7_out_count(fr_out_count[7]),
    .fr7_out_data(fr_out_data[7]),
    .rate_sel_7(rate_sel[7]),
    .rate_ack_7(rate_ack[7]),
    .fab0_out_valid(fab_out_valid[0]),
    .fab0_out_ready(fab_out_ready[0]),
    .fab0_out_data(fab_out_data[0]),
    .fab0_in_valid(fab_in_valid[0]),
    .fab0_in_ready(fab_in_ready[0]),
    .fab0_in_data(fab_in_data[0]),
    .fab1_out_valid(fab_out_valid[1]),
    .fab1_out_ready(fab_out_ready[1]),
    .fab1_out_data(fab_out_data[1]),
    .fab1_in_valid(fab_in_valid[1]),
    .fab1_in_ready(fab_in_ready[1]),
    .fab1_in_data(fab_in_data[1]),
    .fab2_out_valid(fab_out_valid[2]),
    .fab2_out_ready(fab_out_ready[2]),
    .fab2_out_data(fab_out_data[2]),
    .fab2_in_valid(fab_in_valid[2]),
    .fab2_in_ready(fab_in_ready[2]),
    .fab2_in_data(fab_in_data[2]),
    .fab3_out_valid(fab_out_valid[3]),
    .fab3_out_ready(fab_out_ready[3]),
    .fab3_out_data(fab_out_data[3]),
    .fab3_in_valid(fab_in_valid[3]),
    .fab3_in_ready(fab_in_ready[3]),
    .fab3_in_data(fab_in_data[3]),
    .stat_addr(stat_addr),
    .stat_data(stat_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  int corrupt_byte;
  int corrupt_cell;
  int fabric_cell_count;
  real core_period;
  real line_a_period [PORTS];
  real line_b_period [PORTS];
  bit setup_done;
  bit reset_seen;
  bit scan_test;
  int error_count;
  bit finished;

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random_below(1000000)) / 1000000.0;
  endfunction

  // Errors and the verdict
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  // The first test of a run stops it at 12 errors. A later one goes on to
  // its end, so that the tests after it still run, and shows only its first 12.
  localparam int TEST_ERRORS = 12;
  int test_errors_before;
  bit later_test;

  task automatic fail(string message);
    if (finished) return;
    error_count++;
    if (error_count - test_errors_before <= TEST_ERRORS) begin
      $display("%s ERROR %s", now_text(), message);
    end
    if (error_count - test_errors_before == TEST_ERRORS) begin
      if (!later_test) begin
        $display("too many errors, stopping");
        finish_bench();
      end else begin
        $display("too many errors, counting the rest of this test without showing them");
      end
    end
  endtask

  // Hold the design's assertions until the first reset has acted
  // A run from a random start, as at gate level, gives every register
  // of the partitions' RTL a random value, and a reset synchronizer's
  // output can read as released before the bench asserts the resets.
  initial begin
    $assertoff(0, dut);
    wait (reset_seen);
    $asserton(0, dut);
  end

  // Clocks
  // A clock that is switched off stops low at the end of its cycle.
  bit core_clock_on;
  bit line_clocks_on;
  bit scan_clock_on;

  initial begin
    core_clk = 0;
    wait (setup_done);
    forever begin
      wait (core_clock_on);
      #(core_period / 2.0);
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
    wait (setup_done);
    forever begin
      wait (scan_clock_on);
      #5.0;
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
    end
  end

  // Each line clock of a port can also be held off alone, from time 0 on if need be
  bit line_a_on [PORTS];
  bit line_b_on [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      line_a_clk[p] = 0;
      wait (setup_done);
      #(random_ns(0.0, line_a_period[p]));
      forever begin
        wait (line_clocks_on && line_a_on[p]);
        line_a_clk[p] = 1;
        #(line_a_period[p] / 2.0);
        line_a_clk[p] = 0;
        #(line_a_period[p] / 2.0);
      end
    end

    initial begin
      line_b_clk[p] = 0;
      wait (setup_done);
      #(random_ns(0.0, line_b_period[p]));
      forever begin
        wait (line_clocks_on && line_b_on[p]);
        line_b_clk[p] = 1;
        #(line_b_period[p] / 2.0);
        line_b_clk[p] = 0;
        #(line_b_period[p] / 2.0);
      end
    end
  end

  // Map and streams
  bit map_valid [PORTS][TRIBS];
  int map_destination [PORTS][TRIBS];
  int map_egress [PORTS][TRIBS];
  int egress_stream [PORTS][TRIBS];

  int stream_sent [STREAMS];
  int stream_packed [STREAMS];
  int stream_delivered [STREAMS];
  int stream_received [STREAMS];
  int stream_ingress_gaps [STREAMS];
  int stream_egress_gaps [STREAMS];
  int stream_ingress_limit [STREAMS];
  int stream_egress_limit [STREAMS];
  int stream_floor [STREAMS];
  int chunk_start [STREAMS][$];
  int chunk_length [STREAMS][$];
  logic [7:0] pending_bytes [STREAMS][$];

  // Framer model
  bit traffic_on;
  real framer_move_ns [2];
  bit ack_stale [PORTS];
  int chunk_budget [PORTS];
  int port_rate [PORTS];
  bit framer_sel [PORTS];
  int active_count [PORTS];
  int round_position [PORTS];
  int active_trib [PORTS][TRIBS];
  int size_mode [PORTS][TRIBS];
  int valid_percent [PORTS];
  int ready_percent [PORTS];
  real offer_gbps [PORTS];
  real credit [PORTS];
  int junk_left [PORTS];
  int junk_permille [PORTS];
  int junk_trib [PORTS];
  int junk_accepted [PORTS];
  bit chunk_chosen [PORTS];
  bit chunk_offered [PORTS];
  int chosen_trib [PORTS];
  int chosen_count [PORTS];
  int chosen_stream [PORTS];
  bit chosen_junk [PORTS];
  bit next_in_valid [PORTS];
  logic [4:0] next_in_trib [PORTS];
  logic [5:0] next_in_count [PORTS];
  logic [255:0] next_in_data [PORTS];
  bit next_out_ready [PORTS];

  // Port state seen from outside
  bit rate_written [PORTS];
  int rate_writes [PORTS];
  int rate_changes [PORTS];
  bit waiting_open [PORTS];
  real line_reset_since [PORTS];
  real floor_after [PORTS];
  real core_reset_since;
  int core_reset_edges;

  // Fabric model
  fabric_cell_t fabric_queue [PORTS][$];
  fabric_cell_t plane_front [PLANES][$];
  bit fabric_hold [PORTS];
  bit plane_busy [PLANES];
  fabric_cell_t plane_cell [PLANES];
  int burst_port [PLANES];
  int burst_left [PLANES];
  int fabric_idle_percent;
  int fabric_ready_percent;
  bit next_fab_in_valid [PLANES];
  logic [575:0] next_fab_in_data [PLANES];
  bit next_fab_out_ready [PLANES];
  logic [4:0] stat_select;

  // Measurement
  real window_from;
  real window_to;
  longint bytes_in [PORTS];
  longint bytes_out [PORTS];
  longint total_accepted;
  int short_chunks [PORTS];
  int egress_chunks [PORTS];
  int delivered_cells [PORTS];
  int delivered_in_reset [PORTS];
  int early_cells [PORTS];
  int closed_port_cells [PORTS];
  int plane_offered [PLANES];
  int plane_taken [PLANES];
  int fill_histogram [9];
  int runs_histogram [5];
  int cells_seen;
  int cells_from [PORTS];
  int four_run_cells_from [PORTS];
  int reset_taken_cells;
  int gaps_taken;

  function automatic bit in_window();
    return $realtime >= window_from && $realtime < window_to;
  endfunction

  function automatic real gbps(longint bytes);
    return real'(bytes) * 8.0 / (window_to - window_from);
  endfunction

  // Follow rate_sel with the framer clock, then acknowledge
  for (genvar p = 0; p < PORTS; p++) begin : g_rate
    initial begin
      wait (setup_done);
      forever begin
        wait ((rate_sel[p] === 1'b1) != rate_ack[p]);
        #(random_ns(2.0, 12.0));
        framer_sel[p] = (rate_sel[p] === 1'b1);
        #(random_ns(framer_move_ns[0], framer_move_ns[1]));
        rate_ack[p] = framer_sel[p];
      end
    end

    // After a core reset rate_ack is stale until the framer has followed rate_sel back to 0
    always @(negedge core_rst_n) begin
      ack_stale[p] = rate_ack[p] !== 1'b0;
    end

    always @(negedge rate_ack[p]) begin
      ack_stale[p] = 0;
    end

    always @(posedge fr_in_ready[p]) begin
      if (reset_seen && ack_stale[p]) begin
        fail($sformatf("port %0d: fr_in_ready rose with rate_sel %b while rate_ack still held %b from before the core reset",
                       p, rate_sel[p], rate_ack[p]));
      end
    end

    always @(rate_sel[p]) begin
      if (reset_seen && core_rst_n === 1'b1 && rate_written[p]) begin
        rate_changes[p]++;
        if (rate_changes[p] > rate_writes[p]) begin
          fail($sformatf("port %0d: rate_sel changed %0d times after %0d rate writes", p, rate_changes[p], rate_writes[p]));
        end
      end
    end

    always @(posedge line_a_clk[p]) begin
      if (framer_sel[p]) framer_step(p);
    end

    always @(posedge line_b_clk[p]) begin
      if (!framer_sel[p]) framer_step(p);
    end

    always @(negedge line_a_clk[p]) begin
      if (framer_sel[p]) framer_apply(p);
    end

    always @(negedge line_b_clk[p]) begin
      if (!framer_sel[p]) framer_apply(p);
    end
  end

  // Reset of a port seen from outside
  function automatic bit port_in_reset(int p);
    real now;
    now = $realtime;
    if (line_rst_n[p] === 1'b0 && now > line_reset_since[p] + 0.01) return 1;
    if (core_rst_n === 1'b0 && now > core_reset_since + 0.01) return 1;
    return 0;
  endfunction

  // One framer line cycle
  task automatic framer_step(int p);
    bit ready_seen;
    bit valid_seen;
    real period;
    if (scan_test) return;

    // Check the handshake rules
    ready_seen = (fr_in_ready[p] === 1'b1);
    valid_seen = (fr_out_valid[p] === 1'b1);
    if (reset_seen) begin
      if ($isunknown(fr_in_ready[p]) || $isunknown(fr_out_valid[p])) begin
        fail($sformatf("port %0d: fr_in_ready or fr_out_valid unknown", p));
      end
      if (rate_written[p] && core_rst_n === 1'b1 && $isunknown(rate_sel[p])) begin
        fail($sformatf("port %0d: rate_sel unknown", p));
      end
      if (port_in_reset(p) && (ready_seen || valid_seen)) begin
        fail($sformatf("port %0d: fr_in_ready %b fr_out_valid %b during reset", p, fr_in_ready[p], fr_out_valid[p]));
      end
      if (ready_seen || valid_seen) begin
        if (!rate_written[p]) begin
          fail($sformatf("port %0d: open before its rate was written", p));
        end else if (rate_ack[p] != (rate_sel[p] === 1'b1) || framer_sel[p] != rate_ack[p]) begin
          fail($sformatf("port %0d: open with rate_sel %b and rate_ack %b", p, rate_sel[p], rate_ack[p]));
        end
        if (waiting_open[p]) begin
          waiting_open[p] = 0;
          for (int e = 0; e < TRIBS; e++) begin
            if (egress_stream[p][e] >= 0) stream_egress_limit[egress_stream[p][e]] = stream_delivered[egress_stream[p][e]];
          end
        end
      end
    end

    // Take the transfers of this edge
    if (reset_seen && fr_in_valid[p] === 1'b1 && ready_seen) accept_chunk(p);
    if (reset_seen && valid_seen && fr_out_ready[p] === 1'b1) receive_chunk(p);

    // Prepare the next edge
    period = framer_sel[p] ? line_a_period[p] : line_b_period[p];
    if (offer_gbps[p] > 0.0) begin
      credit[p] += offer_gbps[p] / 8.0 * period;
      if (credit[p] > 64.0) credit[p] = 64.0;
    end
    if (!chunk_offered[p]) offer_chunk(p);
    next_out_ready[p] = (random_below(100) < ready_percent[p]);
  endtask

  task automatic framer_apply(int p);
    if (scan_test) return;
    fr_in_valid[p] = next_in_valid[p];
    fr_in_trib[p] = next_in_trib[p];
    fr_in_count[p] = next_in_count[p];
    fr_in_data[p] = next_in_data[p];
    fr_out_ready[p] = next_out_ready[p];
  endtask

  // Visit the tributaries in a new random order each round. This gives every destination its exact share,
  // which the throughput checks rely on.
  function automatic int next_trib(int p);
    int j;
    int swap;
    if (round_position[p] == 0) begin
      for (int i = active_count[p] - 1; i > 0; i--) begin
        j = random_below(i + 1);
        swap = active_trib[p][i];
        active_trib[p][i] = active_trib[p][j];
        active_trib[p][j] = swap;
      end
    end
    j = active_trib[p][round_position[p]];
    round_position[p] = (round_position[p] + 1) % active_count[p];
    return j;
  endfunction

  // Pick the next chunk
  task automatic choose_chunk(int p);
    int kind;
    int t;
    chosen_junk[p] = 0;
    if (junk_left[p] > 0 && random_below(1000) < junk_permille[p]) begin
      junk_left[p]--;
      chosen_junk[p] = 1;
      chosen_stream[p] = -1;
      kind = (active_count[p] == 0) ? 0 : random_below(3);
      if (kind == 0) begin
        chosen_trib[p] = junk_trib[p];
        chosen_count[p] = 1 + random_below(32);
      end else begin
        chosen_trib[p] = active_trib[p][random_below(active_count[p])];
        chosen_count[p] = (kind == 1) ? 0 : 33 + random_below(31);
      end
    end else begin
      t = next_trib(p);
      chosen_trib[p] = t;
      chosen_stream[p] = p * TRIBS + t;
      case (size_mode[p][t])
        SIZE_FULL: chosen_count[p] = 32;
        SIZE_EIGHT: chosen_count[p] = 8;
        SIZE_SHORT_FIRST: chosen_count[p] = (stream_sent[p * TRIBS + t] == 0) ? 31 : 32;
        default: chosen_count[p] = random_below(2) == 1 ? 32 : 1 + random_below(32);
      endcase
    end
    chunk_chosen[p] = 1;
  endtask

  task automatic offer_chunk(int p);
    logic [255:0] data;
    next_in_valid[p] = 0;
    if (!traffic_on || (active_count[p] == 0 && junk_left[p] == 0) || chunk_budget[p] == 0) return;
    if (!chunk_chosen[p]) choose_chunk(p);
    if (offer_gbps[p] > 0.0 && credit[p] < real'(chosen_count[p])) return;
    if (random_below(100) >= valid_percent[p]) return;
    for (int i = 0; i < 8; i++) data[32 * i +: 32] = random_next();
    if (!chosen_junk[p]) begin
      for (int i = 0; i < chosen_count[p]; i++) begin
        data[8 * i +: 8] = stream_byte(chosen_stream[p], stream_sent[chosen_stream[p]] + i);
      end
    end
    next_in_valid[p] = 1;
    next_in_trib[p] = 5'(chosen_trib[p]);
    next_in_count[p] = 6'(chosen_count[p]);
    next_in_data[p] = data;
    chunk_chosen[p] = 0;
    chunk_offered[p] = 1;
  endtask

  // Record a chunk taken on fr_in
  task automatic accept_chunk(int p);
    int s;
    chunk_offered[p] = 0;
    if (chunk_budget[p] > 0) chunk_budget[p]--;
    if (offer_gbps[p] > 0.0) credit[p] -= real'(chosen_count[p]);
    if (chosen_junk[p]) begin
      junk_accepted[p]++;
      return;
    end
    s = chosen_stream[p];
    chunk_start[s].push_back(stream_sent[s]);
    chunk_length[s].push_back(chosen_count[p]);
    stream_sent[s] += chosen_count[p];
    total_accepted += chosen_count[p];
    if (in_window()) bytes_in[p] += chosen_count[p];
  endtask

  // Check a chunk from fr_out
  task automatic receive_chunk(int p);
    int e;
    int count;
    int s;
    logic [255:0] data;
    e = int'(fr_out_trib[p]);
    count = int'(fr_out_count[p]);
    data = fr_out_data[p];
    if ($isunknown(fr_out_trib[p]) || $isunknown(fr_out_count[p]) || $isunknown(data)) begin
      fail($sformatf("port %0d: fr_out chunk has unknown bits", p));
      return;
    end
    if (count < 1 || count > 32) begin
      fail($sformatf("port %0d: fr_out_count %0d", p, count));
      return;
    end
    if (count < 32 && (data >> (8 * count)) != '0) begin
      fail($sformatf("port %0d: fr_out bytes above count %0d are not 0", p, count));
    end
    s = egress_stream[p][e];
    if (s < 0) begin
      fail($sformatf("port %0d: chunk on egress tributary %0d, which no stream uses", p, e));
      return;
    end
    egress_chunks[p]++;
    if (count < 32) short_chunks[p]++;
    if (in_window()) bytes_out[p] += count;
    for (int i = 0; i < count; i++) begin
      egress_byte(s, p, data[8 * i +: 8]);
    end
  endtask

  // Check a cell from fab_out and queue it
  function automatic bit run_matches(int s, int index, logic [575:0] word, int offset, int fill);
    for (int i = 0; i < fill; i++) begin
      if (word[64 + 8 * (offset + i) +: 8] != stream_byte(s, index + i)) return 0;
    end
    return 1;
  endfunction

  task automatic receive_cell(int plane, logic [575:0] word);
    fabric_cell_t entry;
    int kind;
    int source;
    int runs;
    int offset;
    int trib;
    int fill;
    int s;
    int second_stream;
    int second_fill;
    int skipped;
    bit found;

    if ($isunknown(word)) begin
      fail($sformatf("fab%0d_out: cell has unknown bits", plane));
      return;
    end
    fabric_cell_count++;
    if (fabric_cell_count == corrupt_cell) word[64 +: 8] = ~word[64 +: 8];
    kind = int'(word[3:0]);
    source = int'(word[6:4]);
    runs = int'(word[11:10]) + 1;
    entry.data = word;
    entry.setting = 0;
    entry.counted = 1;
    entry.destination = int'(word[9:7]);
    entry.runs = runs;
    if (kind != 0) begin
      fail($sformatf("fab%0d_out: cell type %0d", plane, kind));
      return;
    end
    if (source / 2 != plane) begin
      fail($sformatf("fab%0d_out: cell from port %0d", plane, source));
      return;
    end
    if (word[63:52] != '0) begin
      fail($sformatf("fab%0d_out: reserved header bits %h", plane, word[63:52]));
    end

    // Walk the runs against the chunks sent
    offset = 0;
    second_stream = -1;
    second_fill = 0;
    for (int r = 0; r < 4; r++) begin
      trib = int'(word[12 + 10 * r +: 5]);
      fill = int'(word[17 + 10 * r +: 5]);
      entry.stream[r] = -1;
      entry.start[r] = 0;
      entry.fill[r] = 0;
      if (r >= runs) begin
        if (trib != 0 || fill != 0) fail($sformatf("fab%0d_out: fields of unused run %0d are not 0", plane, r));
        continue;
      end
      if (fill < 1 || fill > 16 || offset + fill > 64) begin
        fail($sformatf("fab%0d_out: run %0d fill %0d at offset %0d", plane, r, fill, offset));
        return;
      end
      s = egress_stream[entry.destination][trib];
      if (s < 0 || s / TRIBS != source) begin
        fail($sformatf("fab%0d_out: port %0d sent a run for port %0d egress tributary %0d, which it does not map", plane, source, entry.destination, trib));
        return;
      end
      if (second_stream >= 0) begin
        if (s != second_stream || fill != second_fill || !run_matches(s, stream_packed[s], word, offset, fill)) begin
          fail($sformatf("fab%0d_out: run %0d is not the second run of the chunk before it (stream %0d/%0d)", plane, r, s / TRIBS, s % TRIBS));
          return;
        end
        entry.start[r] = stream_packed[s];
        second_stream = -1;
      end else begin
        found = 0;
        skipped = 0;
        while (chunk_start[s].size() > 0 && !found) begin
          if (fill == (chunk_length[s][0] > 16 ? 16 : chunk_length[s][0]) && run_matches(s, chunk_start[s][0], word, offset, fill)) begin
            found = 1;
          end else if (stream_ingress_gaps[s] > 0 && chunk_start[s][0] < stream_ingress_limit[s]) begin
            void'(chunk_start[s].pop_front());
            void'(chunk_length[s].pop_front());
            skipped++;
          end else begin
            break;
          end
        end
        if (!found) begin
          fail($sformatf("fab%0d_out: run %0d of stream %0d/%0d (fill %0d) does not match the next chunk sent (byte %0d, %0d chunks waiting)",
                         plane, r, s / TRIBS, s % TRIBS, fill, stream_packed[s], chunk_start[s].size()));
          if (chunk_start[s].size() == 0) return;
        end
        if (skipped > 0) begin
          stream_ingress_gaps[s]--;
          gaps_taken++;
          $display("%s stream %0d/%0d: %0d chunks lost at ingress after a reset (bytes %0d to %0d)",
                   now_text(), s / TRIBS, s % TRIBS, skipped, stream_packed[s], chunk_start[s][0] - 1);
        end
        entry.start[r] = chunk_start[s][0];
        if (chunk_length[s][0] > 16) begin
          second_stream = s;
          second_fill = chunk_length[s][0] - 16;
        end
        void'(chunk_start[s].pop_front());
        void'(chunk_length[s].pop_front());
      end
      entry.stream[r] = s;
      entry.fill[r] = fill;
      stream_packed[s] = entry.start[r] + fill;
      offset += fill;
    end
    if (second_stream >= 0) begin
      fail($sformatf("fab%0d_out: a chunk of stream %0d/%0d is split across cells", plane, second_stream / TRIBS, second_stream % TRIBS));
    end
    if ((word >> (64 + 8 * offset)) != '0) begin
      fail($sformatf("fab%0d_out: payload beyond byte %0d is not 0", plane, offset));
    end

    // Count the fill and queue the cell
    if (in_window()) begin
      fill_histogram[(offset - 1) / 8]++;
      runs_histogram[runs]++;
      cells_seen++;
      cells_from[source]++;
      if (runs == 4) four_run_cells_from[source]++;
    end
    fabric_queue[entry.destination].push_back(entry);
  endtask

  // Choose the next cell of a plane
  task automatic pick_cell(int k);
    int choice;
    bit first_ready;
    bit second_ready;
    if (plane_front[k].size() > 0) begin
      plane_cell[k] = plane_front[k].pop_front();
      plane_busy[k] = 1;
      return;
    end
    if (random_below(100) < fabric_idle_percent) return;
    if (burst_left[k] > 0 && !fabric_hold[burst_port[k]] && fabric_queue[burst_port[k]].size() > 0) begin
      burst_left[k]--;
    end else begin
      first_ready = !fabric_hold[2 * k] && fabric_queue[2 * k].size() > 0;
      second_ready = !fabric_hold[2 * k + 1] && fabric_queue[2 * k + 1].size() > 0;
      if (!first_ready && !second_ready) return;
      if (first_ready && second_ready) choice = 2 * k + random_below(2);
      else choice = first_ready ? 2 * k : 2 * k + 1;
      burst_port[k] = choice;
      burst_left[k] = random_below(8);
    end
    plane_cell[k] = fabric_queue[burst_port[k]].pop_front();
    plane_busy[k] = 1;
  endtask

  // Record a cell taken on fab_in
  task automatic deliver_cell(int k);
    fabric_cell_t entry;
    int p;
    entry = plane_cell[k];
    p = entry.destination;

    // A cell taken in the edge where the core reset arrives is lost with the rest of the plane slice
    if (core_rst_n === 1'b0) begin
      reset_taken_cells++;
      $display("%s fab%0d_in took a cell at core edge %0d of the core reset", now_text(), k, core_reset_edges);
      return;
    end
    if (entry.setting) begin
      if (entry.address == RATE_ADDRESS) begin
        rate_written[p] = 1;
        rate_writes[p]++;
      end
      return;
    end
    if (!entry.counted) return;
    delivered_cells[p]++;
    if (!rate_written[p]) early_cells[p]++;
    if (line_rst_n[p] === 1'b0) delivered_in_reset[p]++;
    for (int r = 0; r < entry.runs; r++) begin
      stream_delivered[entry.stream[r]] = entry.start[r] + entry.fill[r];
    end
  endtask

  // Fabric streams, unless a test drives fab_in itself
  bit fabric_direct;

  always @(posedge core_clk) begin
    if (!scan_test && !fabric_direct) fabric_step();
  end

  task automatic fabric_step();
    if (core_rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    for (int k = 0; k < PLANES; k++) begin
      if (reset_seen) begin
        if ($isunknown(fab_out_valid[k]) || $isunknown(fab_in_ready[k])) begin
          fail($sformatf("plane %0d: fab_out_valid or fab_in_ready unknown", k));
        end
        if (core_reset_edges >= 2 && (fab_out_valid[k] === 1'b1 || fab_in_ready[k] === 1'b1)) begin
          fail($sformatf("plane %0d: fab_out_valid %b fab_in_ready %b during core reset", k, fab_out_valid[k], fab_in_ready[k]));
        end
      end
      if (reset_seen && fab_out_valid[k] === 1'b1 && fab_out_ready[k] === 1'b1) receive_cell(k, fab_out_data[k]);
      if (plane_busy[k]) begin
        if (in_window()) plane_offered[k]++;
        if (fab_in_ready[k] === 1'b1) begin
          if (in_window()) plane_taken[k]++;
          deliver_cell(k);
          plane_busy[k] = 0;
        end
      end
      if (!plane_busy[k]) pick_cell(k);
      next_fab_in_valid[k] = plane_busy[k];
      if (plane_busy[k]) next_fab_in_data[k] = plane_cell[k].data;
      next_fab_out_ready[k] = (random_below(100) < fabric_ready_percent);
    end
  endtask

  always @(negedge core_clk) begin
    if (!scan_test) begin
      if (!fabric_direct) begin
        for (int k = 0; k < PLANES; k++) begin
          fab_in_valid[k] = next_fab_in_valid[k];
          fab_in_data[k] = next_fab_in_data[k];
          fab_out_ready[k] = next_fab_out_ready[k];
        end
      end
      stat_addr = stat_select;
    end

    // Toggle the scan inputs, which must have no effect outside test mode
    scan_in = 16'(random_next());
  end

  // Check one egress byte
  int egress_byte_count;

  task automatic egress_byte(int s, int port, logic [7:0] value);
    egress_byte_count++;
    if (egress_byte_count == corrupt_byte) value = ~value;
    if (pending_bytes[s].size() == 0 && stream_received[s] < stream_delivered[s] && value == stream_byte(s, stream_received[s])) begin
      if ($realtime > floor_after[port] && stream_received[s] < stream_floor[s]) begin
        fail($sformatf("port %0d: byte %0d of stream %0d/%0d was held before the reset", port, stream_received[s], s / TRIBS, s % TRIBS));
      end
      stream_received[s]++;
      return;
    end
    pending_bytes[s].push_back(value);
    if (pending_bytes[s].size() >= 8) resolve_gap(s, port);
  endtask

  function automatic bit pending_match(int s, int index);
    for (int i = 0; i < pending_bytes[s].size(); i++) begin
      if (pending_bytes[s][i] != stream_byte(s, index + i)) return 0;
    end
    return 1;
  endfunction

  // Place the held bytes after a mismatch
  task automatic resolve_gap(int s, int port);
    int length;
    int limit;
    int found;
    int anywhere;
    length = pending_bytes[s].size();
    // Allow a few bytes past the limit, because the first bytes after a gap can match the expected ones by chance
    limit = stream_ingress_limit[s] > stream_egress_limit[s] ? stream_ingress_limit[s] : stream_egress_limit[s];
    if (limit < UNLIMITED) limit += 4;
    found = -1;
    if (stream_egress_gaps[s] > 0) begin
      for (int n = stream_received[s] + 1; n + length <= stream_delivered[s] && n <= limit; n++) begin
        if (pending_match(s, n)) begin
          found = n;
          break;
        end
      end
    end
    if (found >= 0) begin
      stream_egress_gaps[s]--;
      gaps_taken++;
      $display("%s port %0d stream %0d/%0d: bytes %0d to %0d lost at egress after a reset", now_text(), port, s / TRIBS, s % TRIBS, stream_received[s], found - 1);
      if ($realtime > floor_after[port] && found < stream_floor[s]) begin
        fail($sformatf("port %0d: byte %0d of stream %0d/%0d was held before the reset", port, found, s / TRIBS, s % TRIBS));
      end
      stream_received[s] = found + length;
    end else begin
      // Describe the fault, then resynchronize to avoid a cascade of errors
      anywhere = -1;
      for (int n = 0; n + length <= stream_delivered[s]; n++) begin
        if (pending_match(s, n)) begin
          anywhere = n;
          break;
        end
      end
      if (anywhere >= 0 && anywhere < stream_received[s]) begin
        fail($sformatf("port %0d stream %0d/%0d: bytes %0d onwards repeated at byte %0d", port, s / TRIBS, s % TRIBS, anywhere, stream_received[s]));
      end else if (anywhere >= 0) begin
        fail($sformatf("port %0d stream %0d/%0d: bytes %0d to %0d lost (%0d gaps allowed, skip limit %0d)", port, s / TRIBS, s % TRIBS,
                       stream_received[s], anywhere - 1, stream_egress_gaps[s], limit));
      end else begin
        fail($sformatf("port %0d stream %0d/%0d: byte %0d is %h, expected %h, and the next %0d bytes match no delivered position",
                       port, s / TRIBS, s % TRIBS, stream_received[s], pending_bytes[s][0], stream_byte(s, stream_received[s]), length - 1));
      end
      if (anywhere >= 0) stream_received[s] = anywhere + length;
      else stream_received[s] += length;
    end
    pending_bytes[s].delete();
  endtask

  // Resets
  task automatic line_reset(int p, real duration, bit strict);
    int s;
    $display("%s line reset of port %0d for %0.2f ns", now_text(), p, duration);
    for (int t = 0; t < TRIBS; t++) begin
      if (map_valid[p][t]) begin
        s = p * TRIBS + t;
        stream_ingress_gaps[s]++;
        stream_egress_gaps[s]++;
        stream_ingress_limit[s] = UNLIMITED;
      end
    end
    for (int e = 0; e < TRIBS; e++) begin
      s = egress_stream[p][e];
      if (s >= 0) begin
        stream_egress_gaps[s]++;
        stream_egress_limit[s] = UNLIMITED;
        if (strict) stream_floor[s] = stream_delivered[s];
      end
    end
    waiting_open[p] = 1;
    delivered_in_reset[p] = 0;
    line_reset_since[p] = $realtime;
    line_rst_n[p] = 0;
    #(duration);
    line_rst_n[p] = 1;
    if (strict) floor_after[p] = $realtime;
    for (int t = 0; t < TRIBS; t++) begin
      if (map_valid[p][t]) stream_ingress_limit[p * TRIBS + t] = stream_sent[p * TRIBS + t];
    end
  endtask

  task automatic core_reset(real duration);
    $display("%s core reset for %0.2f ns", now_text(), duration);
    for (int s = 0; s < STREAMS; s++) begin
      stream_ingress_gaps[s]++;
      stream_egress_gaps[s] += 2;
      stream_ingress_limit[s] = UNLIMITED;
      stream_egress_limit[s] = UNLIMITED;
    end
    for (int p = 0; p < PORTS; p++) begin
      waiting_open[p] = 1;
      rate_written[p] = 0;
      rate_writes[p] = 0;
      rate_changes[p] = 0;
      junk_accepted[p] = 0;
      delivered_cells[p] = 0;
      early_cells[p] = 0;
      closed_port_cells[p] = 0;
      delivered_in_reset[p] = 0;
    end
    core_reset_since = $realtime;
    reset_taken_cells = 0;
    core_rst_n = 0;
    #(duration);
    core_rst_n = 1;
    $display("%s core reset released, %0d cells were taken on fab_in during it", now_text(), reset_taken_cells);
    for (int s = 0; s < STREAMS; s++) stream_ingress_limit[s] = stream_sent[s];
  endtask

  // Configuration cells
  task automatic queue_setting(int p, int address, int value, bit front);
    fabric_cell_t entry;
    entry.data = setting_cell(p, address, value);
    entry.setting = 1;
    entry.counted = 0;
    entry.destination = p;
    entry.address = address;
    entry.value = value;
    entry.runs = 0;
    for (int r = 0; r < 4; r++) begin
      entry.stream[r] = -1;
      entry.start[r] = 0;
      entry.fill[r] = 0;
    end
    if (front) plane_front[p / 2].push_back(entry);
    else fabric_queue[p].push_back(entry);
  endtask

  task automatic queue_foreign(int k, logic [575:0] word);
    fabric_cell_t entry;
    entry.data = word;
    entry.setting = 0;
    entry.counted = 0;
    entry.destination = int'(word[9:7]);
    entry.address = 0;
    entry.value = 0;
    entry.runs = 0;
    for (int r = 0; r < 4; r++) begin
      entry.stream[r] = -1;
      entry.start[r] = 0;
      entry.fill[r] = 0;
    end
    plane_front[k].push_back(entry);
  endtask

  task automatic configure_port(int p, bit front);
    for (int t = 0; t < TRIBS; t++) begin
      if (map_valid[p][t]) queue_setting(p, t, map_value(map_destination[p][t], map_egress[p][t]), front);
    end
    queue_setting(p, RATE_ADDRESS, port_rate[p], front);
  endtask

  // Streams
  function automatic int free_egress(int destination);
    int e;
    e = random_below(TRIBS);
    while (egress_stream[destination][e] >= 0) e = (e + 1) % TRIBS;
    return e;
  endfunction

  function automatic void add_stream(int source, int trib, int destination, int egress, int mode);
    map_valid[source][trib] = 1;
    map_destination[source][trib] = destination;
    map_egress[source][trib] = egress;
    egress_stream[destination][egress] = source * TRIBS + trib;
    active_trib[source][active_count[source]] = trib;
    active_count[source]++;
    size_mode[source][trib] = mode;
  endfunction

  // Give every port the same number of tributaries towards every destination
  function automatic void uniform_streams(int per_destination, int mode);
    int order [TRIBS];
    int swap;
    int j;
    for (int s = 0; s < PORTS; s++) begin
      for (int t = 0; t < TRIBS; t++) order[t] = t;
      for (int t = TRIBS - 1; t > 0; t--) begin
        j = random_below(t + 1);
        swap = order[t];
        order[t] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < PORTS * per_destination; i++) begin
        add_stream(s, order[i], (s + i) % PORTS, free_egress((s + i) % PORTS), mode);
      end
    end
  endfunction

  // Wait until every port runs at its written rate
  task automatic wait_ports_open(real timeout);
    real start;
    bit done;
    start = $realtime;
    done = 0;
    while (!done) begin
      #10.0;
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!rate_written[p] || (rate_sel[p] === 1'b1) != (port_rate[p] == 1) || rate_ack[p] != (port_rate[p] == 1)) done = 0;
      end
      if (!done && $realtime - start > timeout) begin
        for (int p = 0; p < PORTS; p++) begin
          $display("port %0d: rate written %0d, wanted %0d, rate_sel %b, rate_ack %b", p, rate_written[p], port_rate[p], rate_sel[p], rate_ack[p]);
        end
        fail($sformatf("ports did not reach their rates within %0.0f ns", timeout));
        return;
      end
    end
    $display("%s every port runs at its rate", now_text());
    #50.0;
  endtask

  // Reset the block, write every port's map and rate, and wait for the rates
  task automatic bring_up();
    #1.0;
    core_rst_n = 0;
    for (int p = 0; p < PORTS; p++) line_rst_n[p] = 0;
    core_reset_since = $realtime;
    for (int p = 0; p < PORTS; p++) line_reset_since[p] = $realtime;
    #(random_ns(20.0, 30.0));
    reset_seen = 1;
    core_rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      #(random_ns(0.0, 2.0));
      line_rst_n[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) configure_port(p, 0);
    wait_ports_open(3000.0);
  endtask

  // Status counters
  task automatic read_status(int address, output int value);
    @(posedge core_clk);
    stat_select = 5'(address);
    repeat (4) @(posedge core_clk);
    if ($isunknown(stat_data)) fail($sformatf("stat_data unknown at address %0d", address));
    value = int'(stat_data);
  endtask

  task automatic check_counters(int plane_expected [PLANES]);
    int value;
    for (int p = 0; p < PORTS; p++) begin
      read_status(2 * p, value);
      if (value != junk_accepted[p] % 65536) begin
        fail($sformatf("port %0d: stat_chunk_drops %0d, expected %0d", p, value, junk_accepted[p]));
      end
      read_status(2 * p + 1, value);
      $display("port %0d: stat_chunk_drops %0d, stat_cell_drops %0d (%0d cells delivered, %0d before its rate, %0d stray)",
               p, junk_accepted[p], value, delivered_cells[p], early_cells[p], closed_port_cells[p]);
      if (value < early_cells[p] + closed_port_cells[p] || value > delivered_cells[p] + closed_port_cells[p]) begin
        fail($sformatf("port %0d: stat_cell_drops %0d outside %0d to %0d", p, value, early_cells[p] + closed_port_cells[p],
                       delivered_cells[p] + closed_port_cells[p]));
      end
    end
    for (int k = 0; k < PLANES; k++) begin
      read_status(16 + k, value);
      if (value != plane_expected[k]) fail($sformatf("plane %0d: discard counter %0d, expected %0d", k, value, plane_expected[k]));
    end
    for (int a = 20; a < 32; a++) begin
      read_status(a, value);
      if (value != 0) fail($sformatf("stat_data at address %0d is %0d", a, value));
    end
  endtask

  task automatic check_reset_drops(int p);
    int value;
    read_status(2 * p + 1, value);
    $display("port %0d: stat_cell_drops %0d, %0d cells delivered during its line reset", p, value, delivered_in_reset[p]);
    if (value < delivered_in_reset[p] - 5 || value > delivered_in_reset[p] + 10) begin
      fail($sformatf("port %0d: stat_cell_drops %0d, expected about %0d", p, value, delivered_in_reset[p]));
    end
  endtask

  // Stop the framers and wait until every byte sent has been checked
  task automatic drain(real timeout);
    real start;
    real quiet;
    bit done;
    int last_count;
    traffic_on = 0;
    start = $realtime;
    quiet = $realtime;
    last_count = egress_byte_count;
    done = 0;
    $display("%s draining", now_text());
    while (!done) begin
      #20.0;
      if (egress_byte_count != last_count) begin
        last_count = egress_byte_count;
        quiet = $realtime;
      end
      if ($realtime - quiet > 300.0) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (pending_bytes[s].size() > 0) resolve_gap(s, map_destination[s / TRIBS][s % TRIBS]);
        end
      end
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (chunk_offered[p]) done = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_received[s] != stream_sent[s] || pending_bytes[s].size() > 0) done = 0;
      end
      if (!done && $realtime - start > timeout) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (stream_received[s] != stream_sent[s]) begin
            $display("stream %0d/%0d to port %0d: sent %0d, packed %0d, delivered %0d, received %0d",
                     s / TRIBS, s % TRIBS, map_destination[s / TRIBS][s % TRIBS], stream_sent[s], stream_packed[s], stream_delivered[s], stream_received[s]);
          end
        end
        fail($sformatf("bytes still missing %0.0f ns after the framers stopped", timeout));
        return;
      end
    end
    $display("%s every byte sent has arrived (%0d lost ranges after resets)", now_text(), gaps_taken);
  endtask

  // Reports
  task automatic report_ports(output real lowest);
    real rate_in;
    real rate_out;
    lowest = 1.0e9;
    $display("throughput from %0.1f to %0.1f ns", window_from, window_to);
    for (int p = 0; p < PORTS; p++) begin
      rate_in = gbps(bytes_in[p]);
      rate_out = gbps(bytes_out[p]);
      $display("  port %0d  rate %s  in %7.2f Gb/s  out %7.2f Gb/s  %0d of %0d egress chunks short",
               p, port_rate[p] == 1 ? "200G" : "100G", rate_in, rate_out, short_chunks[p], egress_chunks[p]);
      if (rate_in < lowest) lowest = rate_in;
      if (rate_out < lowest) lowest = rate_out;
    end
  endtask

  task automatic report_cells();
    $display("cell fill over %0d cells", cells_seen);
    for (int b = 0; b < 8; b++) begin
      $display("  %2d to %2d bytes  %6d", 8 * b + 1, 8 * b + 8, fill_histogram[b]);
    end
    for (int r = 1; r <= 4; r++) $display("  %0d runs  %6d", r, runs_histogram[r]);
    for (int k = 0; k < PLANES; k++) begin
      $display("  fab%0d_in ready in %0d of %0d offered cycles", k, plane_taken[k], plane_offered[k]);
    end
  endtask

  // A port that always has a full cell's worth staged must send only four-run cells
  task automatic require_full_cells(int p);
    if (four_run_cells_from[p] != cells_from[p]) begin
      fail($sformatf("port %0d: %0d of %0d cells have fewer than four runs under steady load", p, cells_from[p] - four_run_cells_from[p], cells_from[p]));
    end
  endtask

  // Check that stat_data follows stat_addr after exactly two core cycles
  task automatic check_status_delay(int first, int second);
    int first_value;
    int second_value;
    read_status(first, first_value);
    read_status(second, second_value);
    if (first_value == second_value) begin
      fail("the status delay check needs two counters that differ");
      return;
    end
    @(posedge core_clk);
    stat_select = 5'(first);
    repeat (4) @(posedge core_clk);
    stat_select = 5'(second);
    @(posedge core_clk);
    if (int'(stat_data) != first_value) fail("stat_data changed one cycle after stat_addr");
    @(posedge core_clk);
    if (int'(stat_data) != first_value) fail("stat_data changed two cycles after stat_addr, not after the second cycle");
    @(posedge core_clk);
    if (int'(stat_data) != second_value) fail($sformatf("stat_data %0d, not counter %0d (%0d), two cycles after stat_addr changed", stat_data, second, second_value));
  endtask

  task automatic require_gbps(string what, int p, longint bytes, real least);
    real rate;
    rate = gbps(bytes);
    if (rate < least) fail($sformatf("port %0d %s %0.2f Gb/s, below %0.1f", p, what, rate, least));
  endtask

  task automatic open_window(real length);
    for (int p = 0; p < PORTS; p++) begin
      bytes_in[p] = 0;
      bytes_out[p] = 0;
      cells_from[p] = 0;
      four_run_cells_from[p] = 0;
    end
    window_from = $realtime;
    window_to = $realtime + length;
    $display("%s measuring for %0.0f ns", now_text(), length);
    #(length);
  endtask

  // Sustained 200G on every port both ways
  task automatic test_workload();
    real lowest;
    int none [PLANES];
    uniform_streams(2, SIZE_FULL);
    bring_up();
    traffic_on = 1;
    #1000.0;
    open_window(3000.0);
    report_ports(lowest);
    report_cells();
    $display("FIGURE port_gbps %0.2f", lowest);
    for (int p = 0; p < PORTS; p++) begin
      require_gbps("ingress", p, bytes_in[p], 211.0);
      require_gbps("egress", p, bytes_out[p], 211.0);
      require_full_cells(p);
    end
    drain(3000.0);
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Several sources into one port, mixed chunk sizes, and discards
  task automatic test_fanin();
    real lowest;
    int changes;
    int planes [PLANES];
    logic [575:0] word;
    port_rate[0] = 0;
    port_rate[1] = 0;

    // Two 100G ports into port 4, tributary 0 of each on egress tributaries 3 and 9
    add_stream(0, 0, 4, 3, SIZE_FULL);
    add_stream(1, 0, 4, 9, SIZE_FULL);
    for (int t = 1; t < 4; t++) begin
      add_stream(0, t, 4, free_egress(4), SIZE_FULL);
      add_stream(1, t, 4, free_egress(4), SIZE_FULL);
    end

    // 40 Gb/s of 8-byte chunks and 173 Gb/s of 32-byte chunks into port 5
    add_stream(2, 4, 5, free_egress(5), SIZE_EIGHT);
    add_stream(2, 5, 5, free_egress(5), SIZE_EIGHT);
    offer_gbps[2] = 40.0;
    for (int t = 6; t < 9; t++) add_stream(3, t, 5, free_egress(5), SIZE_FULL);
    offer_gbps[3] = 173.0;

    // A 31-byte chunk, then 32-byte chunks, from port 6 to port 7, and full chunks back
    for (int t = 10; t < 14; t++) add_stream(6, t, 7, free_egress(7), SIZE_SHORT_FIRST);
    for (int t = 14; t < 18; t++) add_stream(7, t, 6, free_egress(6), SIZE_FULL);

    // Port 4 feeds the two 100G ports, port 5 sends discards among a light stream
    add_stream(4, 0, 0, free_egress(0), SIZE_RANDOM);
    add_stream(4, 1, 1, free_egress(1), SIZE_RANDOM);
    offer_gbps[4] = 190.0;
    add_stream(5, 21, 2, free_egress(2), SIZE_RANDOM);
    offer_gbps[5] = 30.0;
    junk_trib[5] = 20;
    junk_left[5] = 60;
    junk_permille[5] = 200;
    junk_trib[3] = 25;
    junk_left[3] = 6;
    junk_permille[3] = 5;

    bring_up();
    traffic_on = 1;
    #400.0;

    // Cells that plane 1 must discard and count, and writes without effect
    word = setting_cell(2, 5, 0);
    word[3:0] = 4'd6;
    queue_foreign(1, word);
    word = setting_cell(6, RATE_ADDRESS, 0);
    word[3:0] = 4'd0;
    queue_foreign(1, word);
    queue_foreign(1, setting_cell(0, 0, 0));
    queue_setting(4, 40, 511, 0);
    queue_setting(7, 63, 0, 0);
    queue_setting(6, RATE_ADDRESS, 1, 0);
    changes = rate_changes[6];
    #600.0;

    open_window(3000.0);
    report_ports(lowest);
    report_cells();
    $display("FIGURE fanin_gbps %0.2f", gbps(bytes_out[4]) < gbps(bytes_out[5]) ? gbps(bytes_out[4]) : gbps(bytes_out[5]));
    require_gbps("egress", 4, bytes_out[4], 211.0);
    require_gbps("egress", 5, bytes_out[5], 211.0);
    require_gbps("egress", 7, bytes_out[7], 211.0);
    require_gbps("egress", 6, bytes_out[6], 211.0);
    require_gbps("ingress", 6, bytes_in[6], 211.0);
    require_gbps("ingress", 7, bytes_in[7], 211.0);
    require_full_cells(0);
    require_full_cells(1);
    require_full_cells(2);
    require_full_cells(3);
    require_full_cells(6);
    require_full_cells(7);
    if (rate_changes[6] != changes) fail("port 6: a rate write equal to its rate moved rate_sel");
    drain(3000.0);
    if (junk_left[5] != 0 || junk_left[3] != 0) fail("the framers did not send every discard");
    planes = '{0, 3, 0, 0};
    check_counters(planes);
    check_status_delay(10, 6);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    int q;
    int r;
    int m;
    int none [PLANES];
    uniform_streams(1, SIZE_RANDOM);
    for (int p = 0; p < PORTS; p++) valid_percent[p] = 90;
    bring_up();
    traffic_on = 1;
    #800.0;

    // Line reset of one port with a chunk waiting on both sides
    q = random_below(PORTS);
    valid_percent[q] = 100;
    #(random_ns(0.0, 3.0));
    line_reset(q, random_ns(100.0, 400.0), 0);
    #300.0;
    check_reset_drops(q);
    valid_percent[q] = 90;
    #300.0;

    // Core reset with cells held for port r and a configuration cell first on plane m
    r = random_below(PORTS);
    m = (r / 2 + 1 + random_below(PLANES - 1)) % PLANES;
    fabric_hold[r] = 1;
    #600.0;
    fabric_hold[2 * m] = 1;
    fabric_hold[2 * m + 1] = 1;
    #20.0;
    $display("%s port %0d has %0d cells waiting in the fabric", now_text(), r, fabric_queue[r].size());
    core_reset(random_ns(40.0, 120.0));
    configure_port(2 * m, 1);
    configure_port(2 * m + 1, 1);
    fabric_hold[2 * m] = 0;
    fabric_hold[2 * m + 1] = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p / 2 != m) configure_port(p, 0);
    end
    fabric_hold[r] = 0;
    wait_ports_open(4000.0);
    #1000.0;
    drain(3000.0);
    if (early_cells[r] == 0) fail($sformatf("port %0d: no stale cell reached it before its configuration", r));
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Line resets of random ports at random phases and lengths
  task automatic test_line_resets();
    int p;
    real duration;
    int none [PLANES];
    for (int i = 0; i < PORTS; i++) begin
      port_rate[i] = random_below(4) == 0 ? 0 : 1;
      valid_percent[i] = 80 + random_below(21);
      ready_percent[i] = 80 + random_below(21);
    end
    fabric_ready_percent = 85;
    fabric_idle_percent = 10;
    uniform_streams(1, SIZE_RANDOM);
    bring_up();
    traffic_on = 1;
    #600.0;
    for (int i = 0; i < 10; i++) begin
      p = random_below(PORTS);
      case (i % 3)
        0: duration = random_ns(0.5, 3.0);
        1: duration = random_ns(3.0, 40.0);
        default: duration = random_ns(40.0, 300.0);
      endcase
      line_reset(p, duration, 0);
      #(random_ns(150.0, 450.0));
    end
    #500.0;
    drain(3000.0);
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Rate change on every port behind data, then a core reset at mixed rates
  task automatic change_rate(int p, bit twice, real delay);
    real start;
    int old_rate;
    #(delay);
    start = $realtime;
    fabric_hold[p] = 1;
    #(random_ns(20.0, 80.0));
    while (fabric_queue[p].size() == 0 && $realtime - start < 300.0) @(posedge core_clk);
    old_rate = port_rate[p];
    port_rate[p] = 1 - old_rate;
    $display("%s port %0d rate write %0d behind %0d cells%s", now_text(), p, port_rate[p], fabric_queue[p].size(), twice ? ", then back" : "");
    queue_setting(p, RATE_ADDRESS, port_rate[p], 0);
    if (twice) begin
      port_rate[p] = old_rate;
      queue_setting(p, RATE_ADDRESS, port_rate[p], 0);
    end
    fabric_hold[p] = 0;
  endtask

  // Write the old rate back as soon as rate_sel has moved, before the framer acknowledges
  task automatic change_rate_back(int p, real delay);
    real start;
    int old_rate;
    old_rate = port_rate[p];
    change_rate(p, 0, delay);
    start = $realtime;
    while ((rate_sel[p] === 1'b1) != (port_rate[p] == 1) && $realtime - start < 3000.0) #0.1;
    port_rate[p] = old_rate;
    $display("%s port %0d rate write %0d while the framer has not yet acknowledged", now_text(), p, old_rate);
    queue_setting(p, RATE_ADDRESS, old_rate, 1);
  endtask

  task automatic test_rate();
    int twice_a;
    int twice_b;
    int none [PLANES];
    for (int p = 0; p < PORTS; p++) begin
      port_rate[p] = random_below(2);
      offer_gbps[p] = 70.0;
      ready_percent[p] = 80 + random_below(21);
    end
    fabric_ready_percent = 90;
    fabric_idle_percent = 10;
    uniform_streams(1, SIZE_RANDOM);
    bring_up();
    traffic_on = 1;
    #500.0;

    twice_a = random_below(PORTS);
    twice_b = (twice_a + 1 + random_below(PORTS - 1)) % PORTS;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      automatic real delay = random_ns(0.0, 2000.0);
      fork
        if (port == twice_b) change_rate_back(port, delay);
        else change_rate(port, port == twice_a, delay);
      join_none
    end
    #2400.0;
    wait_ports_open(4000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (rate_changes[p] == 0 && p != twice_a && p != twice_b) fail($sformatf("port %0d: rate_sel did not change", p));
    end
    #500.0;

    // Core reset with the ports at mixed rates
    core_reset(random_ns(40.0, 100.0));
    #300.0;
    for (int p = 0; p < PORTS; p++) begin
      port_rate[p] = random_below(2);
      configure_port(p, 0);
    end
    wait_ports_open(4000.0);
    #800.0;
    drain(4000.0);
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Three rate changes on every port at random phases under light traffic
  int switches_left;

  task automatic switch_port(int p);
    real start;
    for (int i = 0; i < 3; i++) begin
      change_rate(p, 0, random_ns(100.0, 600.0));
      start = $realtime;
      while ((rate_sel[p] === 1'b1) != (port_rate[p] == 1) || rate_ack[p] != (port_rate[p] == 1)) begin
        #5.0;
        if ($realtime - start > 3000.0) begin
          fail($sformatf("port %0d: rate change %0d did not finish within 3 us", p, i + 1));
          break;
        end
      end
    end
    switches_left--;
  endtask

  task automatic test_mux();
    int none [PLANES];
    int changes_before [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      port_rate[p] = random_below(2);
      offer_gbps[p] = 60.0;
      ready_percent[p] = 90 + random_below(11);
    end
    uniform_streams(1, SIZE_RANDOM);
    bring_up();
    traffic_on = 1;
    #300.0;
    switches_left = PORTS;
    for (int p = 0; p < PORTS; p++) changes_before[p] = rate_changes[p];
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        switch_port(port);
      join_none
    end
    wait (switches_left == 0);
    for (int p = 0; p < PORTS; p++) begin
      if (rate_changes[p] - changes_before[p] != 3) fail($sformatf("port %0d: rate_sel changed %0d times, expected 3", p, rate_changes[p] - changes_before[p]));
    end
    #300.0;
    drain(3000.0);
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // A 2 us line reset of port 0 at full load
  task automatic test_long_reset();
    real lowest;
    int none [PLANES];
    int units;
    int trib;

    // Port 1 takes nothing from port 0, so its egress can stay full while port 0 is in reset
    for (int s = 0; s < PORTS; s++) begin
      trib = 0;
      for (int d = 0; d < PORTS; d++) begin
        units = 1;
        if ((s == 0 && d == 1) || (s == 1 && d == 0)) units = 0;
        if ((s == 0 && d == 0) || (s == 1 && d == 1)) units = 2;
        for (int u = 0; u < units; u++) begin
          add_stream(s, 3 * trib + 1, d, free_egress(d), SIZE_FULL);
          trib++;
        end
      end
    end
    bring_up();
    traffic_on = 1;
    #1500.0;
    fork
      line_reset(0, 2000.0, 1);
      begin
        #200.0;
        open_window(1800.0);
      end
    join
    report_ports(lowest);
    require_gbps("ingress", 1, bytes_in[1], 211.0);
    require_gbps("egress", 1, bytes_out[1], 211.0);
    #300.0;
    check_reset_drops(0);
    #700.0;
    drain(3000.0);
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Status counters through core resets
  function automatic int unmapped_trib(int p);
    for (int t = TRIBS - 1; t >= 0; t--) begin
      if (!map_valid[p][t]) return t;
    end
    return 0;
  endfunction

  task automatic wait_junk_sent(real timeout);
    real start;
    bit done;
    start = $realtime;
    done = 0;
    while (!done) begin
      #10.0;
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (junk_left[p] > 0) done = 0;
      end
      if (!done && $realtime - start > timeout) begin
        fail($sformatf("the framers did not send every discard within %0.0f ns", timeout));
        return;
      end
    end
    #100.0;
  endtask

  task automatic wait_fabric_idle(real timeout);
    real start;
    bit busy;
    start = $realtime;
    busy = 1;
    while (busy) begin
      @(posedge core_clk);
      busy = 0;
      for (int k = 0; k < PLANES; k++) begin
        if (plane_busy[k] || plane_front[k].size() > 0) busy = 1;
      end
      if (busy && $realtime - start > timeout) begin
        fail($sformatf("the fabric model still offers cells after %0.0f ns", timeout));
        return;
      end
    end
  endtask

  // Every counter is 0 from the core reset on, and stat_data trails a counter by at most ten core
  // cycles (two of select and eight of copy), so stat_data must read 0 from the eleventh core edge of
  // the reset until the fabric moves again. With address -1 the select steps through every address.
  task automatic reset_reading_status(real duration, int address);
    int edges;
    int released;
    int shown [3];
    stat_select = (address < 0) ? 5'd0 : 5'(address);
    shown = '{int'(stat_select), int'(stat_select), int'(stat_select)};

    // Assert the reset between two core edges, since one asserted on an edge meets the design's
    // synchronous clears in either order and the edge count could then be one short
    @(posedge core_clk);
    #(random_ns(0.05, core_period - 0.05));
    fork
      core_reset(duration);
      begin
        edges = 0;
        released = 0;
        while (released < 20) begin
          @(posedge core_clk);
          edges++;
          if (core_rst_n === 1'b1) released++;
          if (address < 0) stat_select = 5'(stat_select + 5'd1);
          shown = '{shown[1], shown[2], int'(stat_select)};
          @(negedge core_clk);
          if (edges >= 11 && stat_data !== 16'd0) begin
            fail($sformatf("stat_data %h for address %0d at core edge %0d of a core reset (%0d after its release)",
                           stat_data, shown[0], edges, released));
          end
        end
      end
    join
  endtask

  task automatic test_status();
    int planes [PLANES];
    int expected [32];
    int value;

    // Discards on every port and plane in traffic
    uniform_streams(1, SIZE_RANDOM);
    for (int p = 0; p < PORTS; p++) begin
      valid_percent[p] = 90;
      junk_trib[p] = unmapped_trib(p);
      junk_left[p] = 4 + 3 * p;
      junk_permille[p] = 60;
    end
    bring_up();
    traffic_on = 1;
    #300.0;
    for (int k = 0; k < PLANES; k++) begin
      planes[k] = k + 1;
      for (int i = 0; i < planes[k]; i++) queue_foreign(k, discard_cell(2 * k, 5 + i));
    end
    wait_junk_sent(3000.0);
    $display("%s reading the counters in traffic", now_text());
    check_counters(planes);
    check_status_delay(16, 19);

    // Step through every address while a core reset in traffic clears the counters
    for (int p = 0; p < PORTS; p++) fabric_hold[p] = 1;
    wait_fabric_idle(500.0);
    $display("%s stepping stat_addr through a core reset in traffic", now_text());
    reset_reading_status(random_ns(40.0, 80.0), -1);

    // Hold each address through a core reset and its release, with the framers quiet
    traffic_on = 0;
    $display("%s holding each address through a core reset", now_text());
    for (int a = 0; a < 32; a++) begin
      reset_reading_status(random_ns(9.0, 15.0), a);
    end

    // Count from zero: stray data cells for the closed ports and reserved cells for the planes
    for (int a = 0; a < 32; a++) expected[a] = 0;
    for (int p = 0; p < PORTS; p++) begin
      closed_port_cells[p] = p + 1;
      expected[2 * p + 1] = p + 1;
      for (int i = 0; i < p + 1; i++) queue_foreign(p / 2, discard_cell(p, 0));
    end
    for (int k = 0; k < PLANES; k++) begin
      planes[k] = k + 3;
      expected[16 + k] = planes[k];
      for (int i = 0; i < planes[k]; i++) queue_foreign(k, discard_cell(2 * k + 1, 9 + k));
    end
    wait_fabric_idle(500.0);
    #50.0;
    $display("%s reading every address after the reset", now_text());
    for (int a = 0; a < 32; a++) begin
      read_status(a, value);
      if (value != expected[a]) fail($sformatf("stat_data at address %0d is %0d after the core reset, expected %0d", a, value, expected[a]));
    end
    check_status_delay(1, 16);

    // Open the ports again and count discards among traffic
    for (int p = 0; p < PORTS; p++) begin
      junk_left[p] = 3 + p;
      configure_port(p, 0);
    end
    for (int p = 0; p < PORTS; p++) fabric_hold[p] = 0;
    traffic_on = 1;
    wait_ports_open(4000.0);
    wait_junk_sent(3000.0);
    drain(4000.0);
    check_counters(planes);
  endtask

  // Core logic on scan_clk in test mode
  logic [575:0] scan_cells [$];
  int scan_chunk_trib [$];
  int scan_chunk_count [$];
  logic [255:0] scan_chunk_data [$];

  // Take what the block sends on scan_clk edges: cells of plane 0 and chunks of port 1
  always @(posedge scan_clk) begin
    if (scan_test) begin
      for (int k = 0; k < PLANES; k++) begin
        if ($isunknown(fab_out_valid[k])) fail($sformatf("plane %0d: fab_out_valid unknown in test mode", k));
        if (fab_out_valid[k] === 1'b1 && fab_out_ready[k] === 1'b1) begin
          if (k == 0) scan_cells.push_back(fab_out_data[k]);
          else fail($sformatf("fab%0d_out sent a cell in test mode", k));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(fr_out_valid[p])) fail($sformatf("port %0d: fr_out_valid unknown in test mode", p));
        if (fr_out_valid[p] === 1'b1 && fr_out_ready[p] === 1'b1) begin
          if (p == 1) begin
            scan_chunk_trib.push_back(int'(fr_out_trib[p]));
            scan_chunk_count.push_back(int'(fr_out_count[p]));
            scan_chunk_data.push_back(fr_out_data[p]);
          end else begin
            fail($sformatf("port %0d sent a chunk in test mode", p));
          end
        end
      end
    end
  end

  // Switch test_mode with every clock stopped low, so that no clock net sees a short pulse
  task automatic set_test_mode(bit value);
    core_clock_on = 0;
    line_clocks_on = 0;
    scan_clock_on = 0;
    #12.0;
    if (core_clk !== 1'b0 || scan_clk !== 1'b0) fail("a clock did not stop low");
    for (int p = 0; p < PORTS; p++) begin
      if (line_a_clk[p] !== 1'b0 || line_b_clk[p] !== 1'b0) fail($sformatf("port %0d: a line clock did not stop low", p));
    end
    scan_test = value;
    for (int k = 0; k < PLANES; k++) begin
      fab_in_valid[k] = 0;
      fab_out_ready[k] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      fr_in_valid[p] = 0;
      fr_out_ready[p] = 1;
    end
    test_mode = value;
    scan_en = 0;
    #5.0;
    core_clock_on = 1;
    line_clocks_on = 1;
    scan_clock_on = 1;
    $display("%s test_mode %0d, scan_en 0, every clock running", now_text(), value);
  endtask

  task automatic scan_cell_in(int k, logic [575:0] word, string what);
    int cycles;
    @(negedge scan_clk);
    fab_in_valid[k] = 1;
    fab_in_data[k] = word;
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (fab_in_ready[k] !== 1'b1 && cycles < 40);
    if (fab_in_ready[k] !== 1'b1) fail($sformatf("fab%0d_in did not take %s within 40 scan_clk cycles", k, what));
    @(negedge scan_clk);
    fab_in_valid[k] = 0;
  endtask

  task automatic scan_chunk_in(int p, int trib, int stream, int start);
    int cycles;
    @(negedge scan_clk);
    fr_in_valid[p] = 1;
    fr_in_trib[p] = 5'(trib);
    fr_in_count[p] = 6'd32;
    for (int i = 0; i < 32; i++) fr_in_data[p][8 * i +: 8] = stream_byte(stream, start + i);
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (fr_in_ready[p] !== 1'b1 && cycles < 40);
    if (fr_in_ready[p] !== 1'b1) fail($sformatf("port %0d: fr_in did not take a chunk within 40 scan_clk cycles", p));
    @(negedge scan_clk);
    fr_in_valid[p] = 0;
  endtask

  task automatic scan_read_status(int address, output int value);
    @(negedge scan_clk);
    stat_addr = 5'(address);
    repeat (12) @(posedge scan_clk);
    @(negedge scan_clk);
    if ($isunknown(stat_data)) fail($sformatf("stat_data unknown at address %0d in test mode", address));
    value = int'(stat_data);
  endtask

  task automatic test_clock();
    int stream;
    int value;
    int cycles;
    logic [575:0] packed_cell;
    logic [575:0] reserved;
    logic [255:0] data;

    // Open every port in functional mode, with no tributary mapped
    bring_up();
    set_test_mode(1);

    // Map port 0 tributary 3 to port 1 egress tributary 5, and send a reserved cell to plane 0
    stream = 3;
    reserved = discard_cell(0, 7);
    scan_cell_in(0, setting_cell(0, 3, map_value(1, 5)), "a configuration cell");
    scan_cell_in(0, reserved, "a reserved cell");

    // Two full chunks make one cell of four runs
    $display("%s sending two chunks on fr0_in on scan_clk", now_text());
    scan_chunk_in(0, 3, stream, 0);
    scan_chunk_in(0, 3, stream, 32);
    cycles = 0;
    while (scan_cells.size() == 0 && cycles < 100) begin
      @(posedge scan_clk);
      cycles++;
    end
    if (scan_cells.size() == 0) begin
      fail("no cell on fab0_out within 100 scan_clk cycles of the chunks");
    end else begin
      packed_cell = scan_cells.pop_front();
      $display("%s fab0_out sent a cell on scan_clk", now_text());
      if (packed_cell[3:0] != 4'd0 || packed_cell[6:4] != 3'd0 || packed_cell[9:7] != 3'd1 || packed_cell[11:10] != 2'd3) begin
        fail($sformatf("fab0_out header %h, expected a four-run data cell from port 0 to port 1", packed_cell[63:0]));
      end
      for (int r = 0; r < 4; r++) begin
        if (packed_cell[12 + 10 * r +: 5] != 5'd5 || packed_cell[17 + 10 * r +: 5] != 5'd16) fail($sformatf("fab0_out run %0d is not 16 bytes for tributary 5", r));
      end
      if (packed_cell[63:52] != '0) fail("fab0_out reserved header bits are not 0");
      if (!run_matches(stream, 0, packed_cell, 0, 64)) fail("fab0_out payload does not match the two chunks");

      // Loop the cell back to port 1
      scan_cell_in(0, packed_cell, "the looped cell");
      cycles = 0;
      while (scan_chunk_count.size() < 2 && cycles < 200) begin
        @(posedge scan_clk);
        cycles++;
      end
      if (scan_chunk_count.size() < 2) fail($sformatf("port 1 sent %0d of 2 chunks within 200 scan_clk cycles", scan_chunk_count.size()));
      for (int c = 0; c < 2 && scan_chunk_count.size() > 0; c++) begin
        data = '0;
        for (int i = 0; i < 32; i++) data[8 * i +: 8] = stream_byte(stream, 32 * c + i);
        if (scan_chunk_trib[0] != 5 || scan_chunk_count[0] != 32 || scan_chunk_data[0] != data) begin
          fail($sformatf("port 1 chunk %0d: tributary %0d, %0d bytes, or its data is wrong", c, scan_chunk_trib[0], scan_chunk_count[0]));
        end
        void'(scan_chunk_trib.pop_front());
        void'(scan_chunk_count.pop_front());
        void'(scan_chunk_data.pop_front());
      end
      $display("%s port 1 sent the 64 bytes on scan_clk", now_text());
    end

    // Counters seen on scan_clk, ending on the plane 0 discard counter
    scan_read_status(0, value);
    if (value != 0) fail($sformatf("port 0 stat_chunk_drops %0d in test mode, expected 0", value));
    scan_read_status(16, value);
    if (value != 1) fail($sformatf("plane 0 discard counter %0d in test mode, expected 1", value));

    // Stop scan_clk with the functional clocks running: the select, the counter and fab0_in must stand still
    scan_clock_on = 0;
    #12.0;
    $display("%s scan_clk stopped, core_clk and the line clocks running", now_text());
    stat_addr = 5'd20;
    fab_in_valid[0] = 1;
    fab_in_data[0] = reserved;
    repeat (150) begin
      @(negedge core_clk);
      if (stat_data !== 16'd1) begin
        fail($sformatf("stat_data %h with scan_clk stopped, expected it to hold 1", stat_data));
        break;
      end
    end
    if (scan_cells.size() > 0 || scan_chunk_count.size() > 0) fail("the block sent data with scan_clk stopped");

    // Restart scan_clk, so that the reserved cell offered meanwhile is taken once
    scan_clock_on = 1;
    cycles = 0;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (fab_in_ready[0] !== 1'b1 && cycles < 40);
    @(negedge scan_clk);
    fab_in_valid[0] = 0;
    scan_read_status(16, value);
    if (value != 2) fail($sformatf("plane 0 discard counter %0d after scan_clk restarted, expected 2", value));
    $display("%s test mode checks done", now_text());
  endtask

  // fab<k>_in_ready falls with core_rst_n between two core edges, so the
  // cell offered then is not taken on the next edge and waits for the release
  task automatic test_reset_ready();
    real phases [3];
    real phase;
    int value;
    int taken_in_reset;
    phases = '{0.15, 0.45, 0.8};
    bring_up();
    fabric_direct = 1;
    for (int k = 0; k < PLANES; k++) begin
      fab_in_valid[k] = 0;
      fab_out_ready[k] = 1;
    end
    taken_in_reset = 0;
    for (int k = 0; k < PLANES; k++) begin
      int late = 0;
      int taken = 0;
      foreach (phases[index]) begin
        phase = phases[index] + random_ns(-0.05, 0.05);

        // Offer a reserved cell just after an edge where ready is high
        @(posedge core_clk);
        while (fab_in_ready[k] !== 1'b1) @(posedge core_clk);
        #0.02;
        fab_in_data[k] = discard_cell(2 * k, 9);
        fab_in_valid[k] = 1;

        // Assert the core reset before the next edge
        #(phase * core_period - 0.02);
        $display("%s plane %0d: core reset %0.2f of a cycle after the edge, with a cell offered", now_text(), k, phase);
        fork
          core_reset(random_ns(7.0, 12.0));
        join_none
        #0.005;
        late += fab_in_ready[k] !== 1'b0;
        $display("%s fab%0d_in_ready %b 5 ps after core_rst_n fell", now_text(), k, fab_in_ready[k]);
        @(posedge core_clk);
        taken += fab_in_ready[k] === 1'b1;

        // Keep the cell offered until it is taken after the release
        wait (core_rst_n === 1'b1);
        @(posedge core_clk);
        while (fab_in_ready[k] !== 1'b1) @(posedge core_clk);
        #0.02;
        fab_in_valid[k] = 0;
        fab_in_data[k] = '0;
        repeat (4) @(posedge core_clk);
        read_status(16 + k, value);
        if (value != 1) begin
          fail($sformatf("plane %0d: discard counter %0d after the release, expected the held cell alone", k, value));
        end
      end
      if (late > 0 || taken > 0) begin
        fail($sformatf("fab%0d_in_ready was still high 5 ps after core_rst_n fell in %0d of %0d tries, and a cell was taken on the next core edge in %0d",
                       k, late, $size(phases), taken));
      end
      taken_in_reset += taken;
    end
    $display("%s %0d of %0d cells taken on the first edge of a core reset", now_text(), taken_in_reset,
             PLANES * $size(phases));
    fabric_direct = 0;
  endtask

  // A rate written soon after a core reset, while the framers still move
  // back to line_b_clk, must wait for their acknowledgement of 0
  task automatic test_reset_rate();
    int offsets [4];
    int none [PLANES];
    offsets = '{0, 20, 50, 80};
    for (int p = 0; p < PORTS; p++) begin
      add_stream(p, 2 * p, (p + 1) % PORTS, free_egress((p + 1) % PORTS), SIZE_FULL);
      add_stream(p, 2 * p + 1, (p + 3) % PORTS, free_egress((p + 3) % PORTS), SIZE_FULL);
    end
    bring_up();
    traffic_on = 1;
    #600.0;
    for (int index = 0; index <= $size(offsets); index++) begin
      drain(3000.0);
      if (index == $size(offsets)) break;
      framer_move_ns = '{30.0, 60.0};
      $display("%s core reset, each port's map and rate %0d core cycles after it", now_text(), offsets[index]);
      core_reset(10.0 * core_period);
      repeat (offsets[index]) @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) configure_port(p, 1);
      traffic_on = 1;
      wait_ports_open(4000.0);
      framer_move_ns = '{4.0, 16.0};
      #400.0;
    end
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // Every port sends four chunks for each of several destinations while the
  // fabric holds fab<k>_out_ready low for longer than the cell timeout
  task automatic test_empty_cell();
    int destinations [5];
    int counts [3];
    int none [PLANES];
    bit done;
    destinations = '{1, 4, 6, 3, 0};
    counts = '{5, 4, 3};
    for (int p = 0; p < PORTS; p++) begin
      foreach (destinations[index]) begin
        add_stream(p, destinations[index] + 8 * (p % 3), destinations[index], free_egress(destinations[index]), SIZE_FULL);
      end
    end
    bring_up();
    foreach (counts[round]) begin
      $display("%s fab_out_ready low while every port takes four chunks for each of %0d destinations", now_text(),
               counts[round]);
      for (int p = 0; p < PORTS; p++) begin
        active_count[p] = counts[round];
        round_position[p] = 0;
        chunk_budget[p] = 4 * counts[round];
        for (int index = 0; index < counts[round]; index++) begin
          active_trib[p][index] = destinations[index] + 8 * (p % 3);
        end
      end
      fabric_ready_percent = 0;
      traffic_on = 1;
      done = 0;
      while (!done) begin
        @(posedge core_clk);
        done = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (chunk_budget[p] != 0) done = 0;
        end
      end
      repeat (320) @(posedge core_clk);
      $display("%s fab_out_ready high again", now_text());
      fabric_ready_percent = 100;
      drain(3000.0);
    end
    for (int p = 0; p < PORTS; p++) chunk_budget[p] = -1;
    none = '{0, 0, 0, 0};
    check_counters(none);
  endtask

  // rate_sel of a 100G port is 0 from the reset on, so only fr_in_ready shows that it opened
  function automatic bit all_ready();
    for (int p = 0; p < PORTS; p++) begin
      if (fr_in_ready[p] !== 1'b1) return 0;
    end
    return 1;
  endfunction

  // Each port's unused line clock idle, from power-up when this test comes
  // first, then the clock in use stopped at a core reset and the other rate written
  task automatic test_idle_clock();
    string what;
    string rates;
    real start;
    bit opened;
    int none [PLANES];
    what = $realtime < 100.0 ? "its unused clock idle from power-up" : "its unused clock stopped";
    for (int p = 0; p < PORTS; p++) begin
      port_rate[p] = random_below(2);
      offer_gbps[p] = 90.0;
      line_a_on[p] = port_rate[p] == 1;
      line_b_on[p] = port_rate[p] == 0;
    end
    uniform_streams(1, SIZE_FULL);
    bring_up();
    for (int round = 0; round < 3; round++) begin

      // Start the idle clocks, stop the ones in use at a core reset, and write the other rates
      if (round > 0) begin
        what = "the other clock stopped at the core reset";
        for (int p = 0; p < PORTS; p++) begin
          line_a_on[p] = 1;
          line_b_on[p] = 1;
        end
        #50.0;
        fork
          core_reset(random_ns(15.0, 30.0));
        join_none
        #0;
        for (int p = 0; p < PORTS; p++) begin
          if (port_rate[p] == 1) line_a_on[p] = 0;
          else line_b_on[p] = 0;
          port_rate[p] = 1 - port_rate[p];
        end
        wait (core_rst_n === 1'b1);
        #20.0;
        for (int p = 0; p < PORTS; p++) configure_port(p, 0);
        wait_ports_open(4000.0);
      end

      // A port that stays closed holds its traffic, which is then not judged
      start = $realtime;
      while (!all_ready() && $realtime - start < 3000.0) #10.0;
      opened = 1;
      for (int p = 0; p < PORTS; p++) begin
        if ((rate_sel[p] === 1'b1) != (port_rate[p] == 1) || rate_ack[p] != (port_rate[p] == 1) || fr_in_ready[p] !== 1'b1) begin
          fail($sformatf("port %0d: closed at %s with %s, rate_sel %b rate_ack %b fr_in_ready %b", p,
                         port_rate[p] == 1 ? "200G" : "100G", what, rate_sel[p], rate_ack[p], fr_in_ready[p]));
          opened = 0;
        end
      end
      if (!opened) break;

      // Carry traffic on every port
      rates = "";
      for (int p = 0; p < PORTS; p++) rates = {rates, port_rate[p] == 1 ? "a" : "b"};
      $display("%s every port open with %s, on line clocks %s", now_text(), what, rates);
      traffic_on = 1;
      #1500.0;
      drain(4000.0);
      none = '{0, 0, 0, 0};
      check_counters(none);
    end
    for (int p = 0; p < PORTS; p++) begin
      line_a_on[p] = 1;
      line_b_on[p] = 1;
    end
  endtask

  // Put the bench back to its state at time 0 between the tests of one run
  task automatic restart_bench();
    int errors;
    traffic_on = 0;
    reset_seen = 0;
    #100.0;
    for (int p = 0; p < PORTS; p++) fabric_queue[p].delete();
    for (int k = 0; k < PLANES; k++) plane_front[k].delete();
    for (int s = 0; s < STREAMS; s++) begin
      chunk_start[s].delete();
      chunk_length[s].delete();
      pending_bytes[s].delete();
    end
    errors = error_count;
    init_state();
    error_count = errors;
    setup_done = 1;
  endtask

  // Run each added test, and the restart between tests, in a process of its
  // own. The sign-off command's simulator builds every task that one process
  // calls into one function, and compiling that function is most of the time
  // of the sign-off bench check.
  localparam int RESTART = 1;
  localparam int RESET_RATE = 2;
  localparam int IDLE_CLOCK = 3;
  localparam int RESET_READY = 4;
  localparam int EMPTY_CELL = 5;
  int process_test = 0;

  initial forever begin
    wait (process_test == RESTART);
    restart_bench();
    process_test = 0;
  end

  initial forever begin
    wait (process_test == RESET_READY);
    test_reset_ready();
    process_test = 0;
  end

  initial forever begin
    wait (process_test == RESET_RATE);
    test_reset_rate();
    process_test = 0;
  end

  initial forever begin
    wait (process_test == EMPTY_CELL);
    test_empty_cell();
    process_test = 0;
  end

  initial forever begin
    wait (process_test == IDLE_CLOCK);
    test_idle_clock();
    process_test = 0;
  end

  task automatic run_in_process(int test);
    process_test = test;
    wait (process_test == 0);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "fanin": test_fanin();
      "resets": test_resets();
      "line_resets": test_line_resets();
      "rate": test_rate();
      "long_reset": test_long_reset();
      "mux": test_mux();
      "status": test_status();
      "test_clock": test_clock();
      "reset_ready": run_in_process(RESET_READY);
      "reset_rate": run_in_process(RESET_RATE);
      "empty_cell": run_in_process(EMPTY_CELL);
      "idle_clock": run_in_process(IDLE_CLOCK);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Settings and state at time 0
  // Start with the resets high, so that asserting them gives the flip-flops a falling edge
  task automatic init_state();
    core_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    stat_addr = '0;
    stat_select = '0;
    traffic_on = 0;
    setup_done = 0;
    reset_seen = 0;
    scan_test = 0;
    core_clock_on = 1;
    line_clocks_on = 1;
    scan_clock_on = 1;
    error_count = 0;
    finished = 0;
    egress_byte_count = 0;
    fabric_cell_count = 0;
    total_accepted = 0;
    cells_seen = 0;
    reset_taken_cells = 0;
    for (int p = 0; p < PORTS; p++) begin
      cells_from[p] = 0;
      four_run_cells_from[p] = 0;
    end
    gaps_taken = 0;
    core_reset_since = 0.0;
    core_reset_edges = 0;
    fabric_idle_percent = 0;
    fabric_ready_percent = 100;
    window_from = 0.0;
    window_to = 0.0;
    for (int b = 0; b < 9; b++) fill_histogram[b] = 0;
    for (int r = 0; r < 5; r++) runs_histogram[r] = 0;
    fabric_direct = 0;
    framer_move_ns = '{4.0, 16.0};
    for (int p = 0; p < PORTS; p++) begin
      line_a_on[p] = 1;
      line_b_on[p] = 1;
      ack_stale[p] = 0;
      chunk_budget[p] = -1;
      line_rst_n[p] = 1;
      rate_ack[p] = 0;
      framer_sel[p] = 0;
      port_rate[p] = 1;
      active_count[p] = 0;
      round_position[p] = 0;
      valid_percent[p] = 100;
      ready_percent[p] = 100;
      offer_gbps[p] = 0.0;
      credit[p] = 0.0;
      junk_left[p] = 0;
      junk_permille[p] = 0;
      junk_trib[p] = 31;
      junk_accepted[p] = 0;
      chunk_chosen[p] = 0;
      chunk_offered[p] = 0;
      chosen_trib[p] = 0;
      chosen_count[p] = 0;
      chosen_stream[p] = -1;
      chosen_junk[p] = 0;
      next_in_valid[p] = 0;
      next_in_trib[p] = '0;
      next_in_count[p] = '0;
      next_in_data[p] = '0;
      next_out_ready[p] = 1;
      fr_in_valid[p] = 0;
      fr_in_trib[p] = '0;
      fr_in_count[p] = '0;
      fr_in_data[p] = '0;
      fr_out_ready[p] = 1;
      rate_written[p] = 0;
      rate_writes[p] = 0;
      rate_changes[p] = 0;
      waiting_open[p] = 1;
      line_reset_since[p] = 0.0;
      floor_after[p] = 1.0e12;
      fabric_hold[p] = 0;
      bytes_in[p] = 0;
      bytes_out[p] = 0;
      short_chunks[p] = 0;
      egress_chunks[p] = 0;
      delivered_cells[p] = 0;
      delivered_in_reset[p] = 0;
      early_cells[p] = 0;
      closed_port_cells[p] = 0;
      for (int t = 0; t < TRIBS; t++) begin
        map_valid[p][t] = 0;
        map_destination[p][t] = 0;
        map_egress[p][t] = 0;
        egress_stream[p][t] = -1;
        active_trib[p][t] = 0;
        size_mode[p][t] = SIZE_FULL;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_sent[s] = 0;
      stream_packed[s] = 0;
      stream_delivered[s] = 0;
      stream_received[s] = 0;
      stream_ingress_gaps[s] = 0;
      stream_egress_gaps[s] = 0;
      stream_ingress_limit[s] = 0;
      stream_egress_limit[s] = 0;
      stream_floor[s] = 0;
    end
    for (int k = 0; k < PLANES; k++) begin
      plane_busy[k] = 0;
      burst_port[k] = 2 * k;
      burst_left[k] = 0;
      plane_offered[k] = 0;
      plane_taken[k] = 0;
      next_fab_in_valid[k] = 0;
      next_fab_in_data[k] = '0;
      next_fab_out_ready[k] = 1;
      fab_in_valid[k] = 0;
      fab_in_data[k] = '0;
      fab_out_ready[k] = 1;
    end
  endtask

  // Report progress and watch for a stall while traffic runs
  task automatic watch_progress();
    longint last;
    last = -1;
    forever begin
      #1000.0;
      $display("%s %0d bytes sent, %0d bytes checked at egress", now_text(), total_accepted, egress_byte_count);
      if (traffic_on && total_accepted == last) fail("no chunk accepted for 1 us");
      last = total_accepted;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt_byte)) corrupt_byte = 0;
    if (!$value$plusargs("corrupt_cell=%d", corrupt_cell)) corrupt_cell = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    init_state();

    // Slow each port's line clocks by up to 0.5% so that their phases drift apart. None runs faster than
    // nominal, which keeps every line_clk phase at 588 ps or more.
    for (int p = 0; p < PORTS; p++) begin
      line_a_period[p] = 1.1765 * (1.0 + random_ns(0.0, 0.005));
      line_b_period[p] = 2.3529 * (1.0 + random_ns(0.0, 0.005));
    end
    $display("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period);
    setup_done = 1;
    fork
      begin
        int tests;
        tests = 1;
        for (int i = 0; i < test_name.len(); i++) tests += test_name[i] == ",";
        #(20000.0 * tests);
        fail($sformatf("watchdog: the run took more than %0d us of simulated time", 20 * tests));
        finish_bench();
      end
      watch_progress();
    join_none

    // Run the tests of a comma-separated list in turn
    begin
      string names [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          run_in_process(RESTART);
          $display("%s test %s", now_text(), names[i]);
        end
        test_errors_before = error_count;
        later_test = i > 0;
        run_test(names[i]);
        $display("%s test %s done with %0d errors", now_text(), names[i], error_count - test_errors_before);
      end
    end
    finish_bench();
  end

endmodule
