// Egress chunk selection

module egress_chunk_select (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          stop,
  input  logic [127:0]  write_count,
  input  logic [255:0]  write_bytes,
  input  logic [1023:0] slot_fill,
  input  logic          space_ok,
  output logic [127:0]  read_count,
  output logic [63:0]   read_step,
  output logic          reserve,
  output logic [1:0]    egf_ren,
  output logic [13:0]   egf_raddr,
  output logic          pick_valid,
  output logic [4:0]    pick_trib,
  output logic          pick_first,
  output logic [4:0]    pick_base,
  output logic [4:0]    pick_fill_a,
  output logic [4:0]    pick_fill_b,
  output logic          pick_bank_a,
  output logic          pick_final,
  output logic [5:0]    pick_count
);

  // Read-side state of each tributary
  logic [3:0]  read_q [32];
  logic [7:0]  sent_q [32];
  logic [3:0]  head_q [32];
  logic [6:0]  age_q [32];
  logic [31:0] full_q;
  logic [31:0] short_q;

  logic [3:0]  used [32];
  logic [7:0]  held [32];
  logic [4:0]  fill [32][4];
  logic [4:0]  reach_one [32];
  logic [5:0]  reach_two [32];

  // First step of a pick, planned for every tributary
  logic [31:0] plan_full;
  logic [31:0] plan_more;
  logic [1:0]  plan_pops [32];
  logic [5:0]  plan_count [32];
  logic [3:0]  plan_left [32];

  logic        stop_q;
  logic        flush_q;
  logic        clear;
  logic        issue_ok;

  logic [31:0] upper_q;
  logic [31:0] full_grant;
  logic [31:0] short_grant;
  logic [31:0] grant;
  logic        granted;
  logic        gather_start;
  logic [4:0]  winner;

  logic [3:0]  win_read;
  logic [3:0]  win_head;
  logic [3:0]  win_used;
  logic [4:0]  win_fill [4];
  logic [5:0]  win_reach;
  logic [1:0]  win_pops;
  logic        win_final;
  logic [5:0]  win_count;

  // Gather of a chunk over more than two slots
  logic        gather_active;
  logic [4:0]  gather_trib;
  logic [31:0] gather_onehot;
  logic [4:0]  gather_base;
  logic [2:0]  gather_read;
  logic [3:0]  gather_used;
  logic [4:0]  gather_fill_a;
  logic [4:0]  gather_fill_b;

  logic [3:0]  live_used;
  logic [4:0]  live_fill [4];
  logic [3:0]  live_read;
  logic [7:0]  live_sent;
  logic        gather_step;
  logic [5:0]  gather_reach_a;
  logic [5:0]  gather_reach_b;
  logic        step_final;
  logic [1:0]  step_pops;
  logic [5:0]  step_count;
  logic [3:0]  step_left;
  logic [1:0]  shift_pops;
  logic [3:0]  step_read;
  logic [7:0]  step_sent;

  logic [4:0]  issue_trib;
  logic [2:0]  issue_read;
  logic [1:0]  issue_pops;
  logic [2:0]  slot_a;
  logic [2:0]  slot_b;

  // Bits above the lowest set bit, by a prefix OR
  function automatic logic [31:0] above(input logic [31:0] bits);
    logic [31:0] spread;
    spread = bits << 1;
    for (int s = 1; s < 32; s = s * 2) begin
      spread = spread | (spread << s);
    end
    above = spread;
  endfunction

  function automatic logic [31:0] lowest(input logic [31:0] req);
    lowest = req & ~above(req);
  endfunction

  // Lowest request above the last grant, else the lowest of all
  function automatic logic [31:0] round_robin(input logic [31:0] req, input logic [31:0] upper);
    logic [31:0] masked;
    masked = req & upper;
    if (masked != 32'd0) begin
      round_robin = lowest(masked);
    end else begin
      round_robin = lowest(req);
    end
  endfunction

  assign clear = flush | flush_q;
  assign issue_ok = space_ok & ~stop_q & ~clear;

  // Byte and slot counts of every tributary, of runs already written, and
  // the fills of its next four slots
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      used[t] = write_count[4 * t +: 4] - read_q[t];
      held[t] = write_bytes[8 * t +: 8] - sent_q[t];
      for (int i = 0; i < 4; i++) begin
        logic [2:0] slot;
        slot = read_q[t][2:0] + 3'(i);
        fill[t][i] = {1'b0, slot_fill[32 * t + 4 * slot +: 4]} + 5'd1;
      end
      reach_one[t] = {1'b0, head_q[t]} + fill[t][0];
      reach_two[t] = {1'b0, reach_one[t]} + {1'b0, fill[t][1]};
    end
  end

  // Plan the first step of each tributary's next chunk. It is a full chunk
  // from the head bytes and two slots, the start of a gather, or a short
  // chunk of all that is held.
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      plan_full[t] = (used[t] >= 4'd2) & (reach_two[t] >= 6'd32);
      plan_more[t] = ~plan_full[t] & (used[t] >= 4'd3);
      plan_left[t] = plan_full[t] ? 4'(reach_two[t] - 6'd32) : 4'd0;
      if (used[t] == 4'd0) begin
        plan_pops[t] = 2'd0;
        plan_count[t] = {2'b00, head_q[t]};
      end else if (used[t] == 4'd1) begin
        plan_pops[t] = 2'd1;
        plan_count[t] = {1'b0, reach_one[t]};
      end else begin
        plan_pops[t] = 2'd2;
        plan_count[t] = plan_full[t] ? 6'd32 : reach_two[t];
      end
    end
  end

  // Serve tributaries holding a full chunk first, then short chunks
  assign full_grant = round_robin(full_q, upper_q);
  assign short_grant = round_robin(short_q, upper_q);

  always_comb begin
    if (!issue_ok || gather_active) begin
      grant = 32'd0;
    end else if (full_q != 32'd0) begin
      grant = full_grant;
    end else begin
      grant = short_grant;
    end
  end

  assign granted = grant != 32'd0;
  assign gather_start = (grant & plan_more) != 32'd0;

  always_comb begin
    winner = 5'd0;
    win_read = 4'd0;
    win_head = 4'd0;
    win_used = 4'd0;
    win_reach = 6'd0;
    win_pops = 2'd0;
    win_final = 1'b0;
    win_count = 6'd0;
    live_used = 4'd0;
    live_read = 4'd0;
    live_sent = 8'd0;
    for (int i = 0; i < 4; i++) begin
      win_fill[i] = 5'd0;
      live_fill[i] = 5'd0;
    end
    for (int t = 0; t < 32; t++) begin
      winner = winner | (grant[t] ? 5'(t) : 5'd0);
      win_read = win_read | (grant[t] ? read_q[t] : 4'd0);
      win_head = win_head | (grant[t] ? head_q[t] : 4'd0);
      win_used = win_used | (grant[t] ? used[t] : 4'd0);
      win_reach = win_reach | (grant[t] ? reach_two[t] : 6'd0);
      win_pops = win_pops | (grant[t] ? plan_pops[t] : 2'd0);
      win_final = win_final | (grant[t] & ~plan_more[t]);
      win_count = win_count | (grant[t] ? plan_count[t] : 6'd0);
      live_used = live_used | (gather_onehot[t] ? used[t] : 4'd0);
      live_read = live_read | (gather_onehot[t] ? read_q[t] : 4'd0);
      live_sent = live_sent | (gather_onehot[t] ? sent_q[t] : 8'd0);
      for (int i = 0; i < 4; i++) begin
        win_fill[i] = win_fill[i] | (grant[t] ? fill[t][i] : 5'd0);
        live_fill[i] = live_fill[i] | (gather_onehot[t] ? fill[t][i] : 5'd0);
      end
    end
  end

  // Later gather steps add slots to the gathered bytes until 32 bytes or,
  // for a short chunk, all slots. A gather always has a run left to read,
  // since it goes on only past three. A step works from its own copy of the
  // next two fills and the run count, taken a cycle ahead, to keep the
  // tributary muxes out of its loop.
  assign gather_step = gather_active & issue_ok;
  assign gather_reach_a = {1'b0, gather_base} + {1'b0, gather_fill_a};
  assign gather_reach_b = gather_reach_a + {1'b0, gather_fill_b};

  always_comb begin
    step_final = 1'b1;
    step_pops = 2'd0;
    step_count = {1'b0, gather_base};
    step_left = 4'd0;
    if (gather_reach_a >= 6'd32) begin
      step_pops = 2'd1;
      step_count = 6'd32;
      step_left = 4'(gather_reach_a - 6'd32);
    end else if (gather_used >= 4'd2 && gather_reach_b >= 6'd32) begin
      step_pops = 2'd2;
      step_count = 6'd32;
      step_left = 4'(gather_reach_b - 6'd32);
    end else if (gather_used >= 4'd3) begin
      step_final = 1'b0;
      step_pops = 2'd2;
      step_count = gather_reach_b;
    end else if (gather_used == 4'd2) begin
      step_pops = 2'd2;
      step_count = gather_reach_b;
    end else begin
      step_pops = 2'd1;
      step_count = gather_reach_a;
    end
  end

  assign reserve = (granted & win_final) | (gather_step & step_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      flush_q <= 1'b0;
      upper_q <= 32'hffff_ffff;
      gather_active <= 1'b0;
      gather_trib <= 5'd0;
      gather_onehot <= 32'd0;
    end else begin
      stop_q <= stop;
      flush_q <= flush;
      if (granted) begin
        upper_q <= above(grant);
      end
      if (clear) begin
        gather_active <= 1'b0;
      end else if (gather_start) begin
        gather_active <= 1'b1;
        gather_trib <= winner;
        gather_onehot <= grant;
      end else if (gather_step && step_final) begin
        gather_active <= 1'b0;
      end
    end
  end

  // Keep the gather's view of its tributary one step ahead
  assign shift_pops = gather_step ? step_pops : 2'd0;

  always_ff @(posedge clk) begin
    if (gather_start) begin
      gather_base <= win_reach[4:0];
      gather_read <= win_read[2:0] + 3'd2;
      gather_used <= win_used - 4'd2;
      gather_fill_a <= win_fill[2];
      gather_fill_b <= win_fill[3];
    end else begin
      if (gather_step) begin
        gather_base <= gather_reach_b[4:0];
      end
      gather_read <= gather_read + {1'b0, shift_pops};
      gather_used <= live_used - {2'b00, shift_pops};
      gather_fill_a <= live_fill[shift_pops];
      gather_fill_b <= live_fill[shift_pops + 2'd1];
    end
  end

  // New state of the gathering tributary, worked out once and then written
  // to its registers, to keep the step's result off the wide fanout
  assign step_read = live_read + {2'b00, step_pops};
  assign step_sent = live_sent + {2'b00, step_count};

  // Slots freed by a grant reach the room flags in the next cycle, those
  // freed by later gather steps a cycle after that
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      read_step[2 * t +: 2] = grant[t] ? plan_pops[t] : 2'd0;
      read_count[4 * t +: 4] = read_q[t];
    end
  end

  // Update each tributary's state. After a full chunk the flags look one
  // chunk ahead, which lets a tributary be picked in consecutive cycles.
  // After any other step they rest for a cycle.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      logic stepped;
      logic done;
      stepped = gather_step & gather_onehot[t];
      done = (grant[t] & ~plan_more[t]) | (stepped & step_final);
      if (!rst_n) begin
        read_q[t] <= 4'd0;
        sent_q[t] <= 8'd0;
        head_q[t] <= 4'd0;
        age_q[t] <= 7'd0;
        full_q[t] <= 1'b0;
        short_q[t] <= 1'b0;
      end else if (clear) begin
        read_q[t] <= write_count[4 * t +: 4];
        sent_q[t] <= write_bytes[8 * t +: 8];
        head_q[t] <= 4'd0;
        age_q[t] <= 7'd0;
        full_q[t] <= 1'b0;
        short_q[t] <= 1'b0;
      end else begin
        if (grant[t]) begin
          read_q[t] <= read_q[t] + {2'b00, plan_pops[t]};
          if (!plan_more[t]) begin
            sent_q[t] <= sent_q[t] + {2'b00, plan_count[t]};
            head_q[t] <= plan_left[t];
          end
        end else if (stepped) begin
          read_q[t] <= step_read;
          if (step_final) begin
            sent_q[t] <= step_sent;
            head_q[t] <= step_left;
          end
        end
        if (done || held[t] == 8'd0) begin
          age_q[t] <= 7'd0;
        end else if (!age_q[t][6]) begin
          age_q[t] <= age_q[t] + 7'd1;
        end
        if (grant[t] && plan_full[t]) begin
          full_q[t] <= held[t] >= 8'd64;
          short_q[t] <= 1'b0;
        end else if (grant[t] || stepped) begin
          full_q[t] <= 1'b0;
          short_q[t] <= 1'b0;
        end else begin
          full_q[t] <= held[t] >= 8'd32;
          short_q[t] <= (held[t] != 8'd0) & (held[t] < 8'd32) & ((used[t] == 4'd8) | age_q[t][6]);
        end
      end
    end
  end

  // Slot a is the oldest unread run, slot b the one after it in the other bank
  assign issue_trib = gather_step ? gather_trib : winner;
  assign issue_read = gather_step ? gather_read : win_read[2:0];
  assign issue_pops = gather_step ? step_pops : win_pops;
  assign slot_a = issue_read;
  assign slot_b = issue_read + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egf_ren <= 2'b00;
      egf_raddr <= 14'd0;
      pick_valid <= 1'b0;
    end else begin
      egf_ren[slot_a[0]] <= (granted | gather_step) & (issue_pops != 2'd0) & ~flush;
      egf_ren[slot_b[0]] <= (granted | gather_step) & (issue_pops == 2'd2) & ~flush;
      egf_raddr[7 * slot_a[0] +: 7] <= {issue_trib, slot_a[2:1]};
      egf_raddr[7 * slot_b[0] +: 7] <= {issue_trib, slot_b[2:1]};
      pick_valid <= (granted | gather_step) & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    pick_trib <= issue_trib;
    pick_bank_a <= slot_a[0];
    if (gather_step) begin
      pick_first <= 1'b0;
      pick_base <= gather_base;
      pick_fill_a <= (step_pops != 2'd0) ? gather_fill_a : 5'd0;
      pick_fill_b <= (step_pops == 2'd2) ? gather_fill_b : 5'd0;
      pick_final <= step_final;
      pick_count <= step_count;
    end else begin
      pick_first <= 1'b1;
      pick_base <= {1'b0, win_head};
      pick_fill_a <= (win_pops != 2'd0) ? win_fill[0] : 5'd0;
      pick_fill_b <= (win_pops == 2'd2) ? win_fill[1] : 5'd0;
      pick_final <= win_final;
      pick_count <= win_count;
    end
  end

  // A tributary never holds more than eight runs, and a gather step has a run to read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < 32; t++) begin
        assert (used[t] <= 4'd8);
      end
      assert (!gather_step || gather_used != 4'd0);
    end
  end

endmodule
