// Ingress run selection

module ingress_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [255:0] dest_members,
  input  logic [31:0]  staged,
  input  logic [31:0]  head_two,
  input  logic         wrote,
  input  logic [2:0]   wrote_dest,
  input  logic         wrote_two,
  input  logic         consume,
  output logic [31:0]  pick,
  output logic         item_valid,
  output logic         item_data,
  output logic         item_first,
  output logic         item_last,
  output logic [1:0]   item_run,
  output logic [2:0]   item_dest,
  output logic [4:0]   item_trib
);

  localparam int CREDITS = 4;

  logic        open;
  logic [2:0]  current;
  logic [2:0]  cell_runs;
  logic [31:0] row;
  logic [31:0] above_last;
  logic [8:0]  runs [8];
  logic [8:0]  timer [8];
  logic [7:0]  ready;
  logic [7:0]  opened;
  logic [2:0]  credits;
  logic        credit_ok;

  logic [31:0] request;
  logic        any;
  logic [31:0] grant;
  logic        grant_two;
  logic [31:0] next_above;
  logic        active;
  logic        cancel;
  logic        pick_go;
  logic        stop;
  logic        token;
  logic        fill_close;
  logic        choose;
  logic        issue;
  logic [4:0]  grant_index;

  logic [7:0]  current_onehot;
  logic [7:0]  blocked;
  logic [7:0]  other_first;
  logic        other_any;
  logic [2:0]  first_other;
  logic [7:0]  ready_now;
  logic [7:0]  ready_after_one;
  logic [7:0]  ready_after_two;
  logic        current_ready_now;
  logic        current_ready_after;
  logic        current_ok;
  logic        next_open;
  logic [2:0]  next_current;
  logic        opening;
  logic        switching;
  logic [31:0] current_row;
  logic [31:0] other_row;
  logic [2:0]  credits_next;
  logic [4:0]  last_trib [8];
  logic [4:0]  other_last;
  logic [31:0] other_above;

  // Pick from registered vectors only
  assign request = staged & row;

  ingress_arbiter u_arbiter (
    .request    (request),
    .above_last (above_last),
    .two_runs   (head_two),
    .any        (any),
    .grant      (grant),
    .grant_two  (grant_two),
    .next_above (next_above)
  );

  // Close on four runs, on a next chunk that does not fit, or with nothing left
  // A cell that closes without a pick sends a token item down the pipeline.
  assign active = open & credit_ok & ~flush;
  assign cancel = (cell_runs == 3'd3) & grant_two;
  assign pick_go = active & any & ~cancel;
  assign stop = active & (~any | cancel);
  assign token = stop & (cell_runs != 3'd0);
  assign fill_close = pick_go & (grant_two ? cell_runs == 3'd2 : cell_runs == 3'd3);
  assign choose = ~flush & (stop | fill_close | ~open);
  assign issue = pick_go | token;
  assign pick = grant & {32{pick_go}};

  always_comb begin
    grant_index = '0;
    for (int t = 0; t < 32; t++) begin
      grant_index = grant_index | ({5{grant[t]}} & 5'(t));
    end
  end

  // Choose the next destination
  // The other destinations use readiness a cycle old, which is safe because
  // none of them has had a chunk picked in the last two cycles. The winner
  // comes out one-hot, so its row is an AND-OR and not a decode of a sum.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      current_onehot[d] = current == 3'(d);
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      blocked[d] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        for (int k = 1; k < 8; k++) begin
          if (k < (d - c + 8) % 8) begin
            blocked[d] = blocked[d] | (current_onehot[c] & ready[(c + k) % 8]);
          end
        end
      end
    end
  end

  assign other_first = ready & ~current_onehot & ~blocked;
  assign other_any = |(ready & ~current_onehot);

  always_comb begin
    first_other = 3'd0;
    other_row = '0;
    for (int d = 0; d < 8; d++) begin
      first_other = first_other | ({3{other_first[d]}} & 3'(d));
      other_row = other_row | ({32{other_first[d]}} & dest_members[32*d +: 32]);
    end
  end

  assign current_ready_now = ready_now[current];
  assign current_ready_after = (cell_runs == 3'd3) ? ready_after_one[current] : ready_after_two[current];
  assign current_ok = fill_close ? current_ready_after : current_ready_now;
  assign next_open = other_any | current_ok;
  assign next_current = other_any ? first_other : current;
  assign opening = choose & next_open;
  assign switching = choose & other_any;

  assign current_row = dest_members[32*current +: 32];

  // Cell state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open <= 1'b0;
      cell_runs <= 3'd0;
    end else if (choose) begin
      open <= next_open;
      cell_runs <= 3'd0;
    end else if (pick_go) begin
      cell_runs <= cell_runs + (grant_two ? 3'd2 : 3'd1);
    end
  end

  // Continue round robin after the last tributary read for each destination
  // The destination being switched to gets its mask a cycle ahead of its
  // first pick, as its row does.
  always_comb begin
    other_last = 5'd0;
    for (int d = 0; d < 8; d++) begin
      other_last = other_last | ({5{other_first[d]}} & last_trib[d]);
    end
  end

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      other_above[t] = 5'(t) > other_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 3'd7;
      above_last <= '0;
    end else begin
      if (opening) begin
        current <= next_current;
      end
      if (switching) begin
        above_last <= other_above;
      end else if (pick_go) begin
        above_last <= next_above;
      end
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_last
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_trib[d] <= 5'd31;
      end else if (pick_go && current == 3'(d)) begin
        last_trib[d] <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (switching) begin
      row <= other_row;
    end else begin
      row <= current_row;
    end
  end

  // Count staged runs and time each destination
  // Every count the cycle can end with is formed ahead of the pick, which
  // only selects. The timer restarts a cycle after its cell opens, which is
  // harmless because a cell lasts at least two cycles.
  for (genvar d = 0; d < 8; d++) begin : g_dest
    logic [8:0] less_two;
    logic [8:0] less_one;
    logic [8:0] more_one;
    logic [8:0] more_two;
    logic       added;
    logic       added_two;
    logic [8:0] kept;
    logic [8:0] taken_one;
    logic [8:0] taken_two;
    logic       taken;

    assign less_two = runs[d] - 9'd2;
    assign less_one = runs[d] - 9'd1;
    assign more_one = runs[d] + 9'd1;
    assign more_two = runs[d] + 9'd2;
    assign added = wrote & (wrote_dest == 3'(d));
    assign added_two = added & wrote_two;
    assign kept = added_two ? more_two : (added ? more_one : runs[d]);
    assign taken_one = added_two ? more_one : (added ? runs[d] : less_one);
    assign taken_two = added_two ? runs[d] : (added ? less_one : less_two);
    assign taken = pick_go & (current == 3'(d));

    // Compare each count with the few thresholds ahead of the select by current
    // The timer only counts where a run is left after the pick, because it
    // keeps running while the destination's own cell is open and can expire
    // with nothing more staged.
    assign ready_now[d] = (runs[d] >= 9'd4) | (timer[d][8] & (runs[d] >= 9'd1));
    assign ready_after_one[d] = (runs[d] >= 9'd5) | (timer[d][8] & (runs[d] >= 9'd2));
    assign ready_after_two[d] = (runs[d] >= 9'd6) | (timer[d][8] & (runs[d] >= 9'd3));

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        runs[d] <= 9'd0;
        timer[d] <= 9'd0;
        opened[d] <= 1'b0;
        ready[d] <= 1'b0;
      end else begin
        if (taken && grant_two) begin
          runs[d] <= taken_two;
        end else if (taken) begin
          runs[d] <= taken_one;
        end else begin
          runs[d] <= kept;
        end
        opened[d] <= opening & (next_current == 3'(d));
        if (runs[d] == 9'd0 || opened[d]) begin
          timer[d] <= 9'd0;
        end else if (!timer[d][8]) begin
          timer[d] <= timer[d] + 9'd1;
        end
        ready[d] <= ready_now[d];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && !flush) begin
        assert (!(taken && kept < (grant_two ? 9'd2 : 9'd1)));
      end
    end
  end

  // Credits for items between the pick and the merge lanes
  assign credits_next = credits + 3'(issue) - 3'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits <= 3'd0;
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next < 3'(CREDITS);
    end
  end

  // Item register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= issue;
    end
  end

  // Load the item fields every cycle to keep the pick off clock gate enables
  always_ff @(posedge clk) begin
    item_data <= pick_go;
    item_first <= cell_runs == 3'd0;
    item_last <= token | fill_close;
    item_run <= cell_runs[1:0];
    item_dest <= current;
    item_trib <= grant_index;
  end

  // Check that an opened cell always finds a chunk and counts stay in range
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(stop && cell_runs == 3'd0));
      assert (credits <= 3'(CREDITS));
    end
  end

endmodule
