// Ingress staging control

module ingress_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [4:0]   in_trib,
  input  logic [5:0]   in_count,
  input  logic [255:0] in_data,
  input  logic [31:0]  map_valid,
  input  logic [95:0]  map_dest,
  input  logic [31:0]  trib_hold,
  output logic [31:0]  trib_staged,
  output logic         chunk_drop,
  output logic         stg_wen,
  output logic [6:0]   stg_waddr,
  output logic [255:0] stg_wdata,
  output logic         stg_ren,
  output logic [6:0]   stg_raddr,
  input  logic [31:0]  pick,
  output logic [31:0]  staged,
  output logic [31:0]  head_two,
  output logic         wrote,
  output logic [2:0]   wrote_dest,
  output logic         wrote_two,
  input  logic [6:0]   lookup_row,
  output logic [5:0]   lookup_count
);

  logic [1:0]   skid_valid;
  logic [1:0]   skid_valid_next;
  logic         skid_read;
  logic         skid_write;
  logic [4:0]   skid_trib [2];
  logic [5:0]   skid_count [2];
  logic [255:0] skid_data [2];
  logic         push;
  logic         pop;

  logic         head_valid;
  logic [4:0]   head_trib;
  logic [5:0]   head_count;
  logic         head_bad;
  logic         head_long;
  logic         head_held;
  logic         drop;
  logic         accept;

  logic [2:0]   occupancy [32];
  logic [1:0]   write_pointer [32];
  logic [1:0]   read_pointer [32];
  logic [5:0]   row_count [128];
  logic [31:0]  room;
  logic [31:0]  write_trib;
  logic [6:0]   write_row;
  logic [6:0]   pick_row;

  // Take chunks into a two-entry skid, so the FIFO pop never waits on the staging decision
  assign in_ready = ~(skid_valid[0] & skid_valid[1]) & ~flush & rst_n;
  assign push = in_valid & in_ready;

  assign head_valid = skid_valid[skid_read];
  assign head_trib = skid_trib[skid_read];
  assign head_count = skid_count[skid_read];

  // Decide the head chunk
  assign head_bad = (head_count == 6'd0) | (head_count > 6'd32);
  assign head_long = head_count > 6'd16;
  assign head_held = trib_hold[head_trib];
  assign drop = head_valid & ~flush & ~head_held & (~map_valid[head_trib] | head_bad);
  assign accept = head_valid & ~flush & ~head_held & map_valid[head_trib] & ~head_bad & room[head_trib];
  assign pop = drop | accept;

  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next[skid_read] = 1'b0;
    end
    if (push) begin
      skid_valid_next[skid_write] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skid_valid <= 2'b00;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (pop) begin
        skid_read <= ~skid_read;
      end
      if (push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_trib[skid_write] <= in_trib;
      skid_count[skid_write] <= in_count;
      skid_data[skid_write] <= in_data;
    end
  end

  // Staged flags for the held remap
  // The map registers may change only at an edge where trib_hold of the
  // tributary was already high through the cycle, so no chunk of it is
  // between the staging decision and its staged flag.
  assign trib_staged = staged;

  // Staging write
  assign write_row = {head_trib, write_pointer[head_trib]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_wen <= 1'b0;
      stg_waddr <= 7'd0;
      chunk_drop <= 1'b0;
      wrote <= 1'b0;
    end else begin
      stg_wen <= accept;
      chunk_drop <= drop;
      wrote <= accept;
      if (accept) begin
        stg_waddr <= write_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stg_wdata <= skid_data[skid_read];
      wrote_dest <= map_dest[3*head_trib +: 3];
      wrote_two <= head_long;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row_count[write_row] <= head_count;
    end
  end

  // Tributary pointers and occupancy
  for (genvar t = 0; t < 32; t++) begin : g_trib
    logic [2:0] filled;
    logic [2:0] emptied;
    logic [1:0] next_read;
    logic       head_row_two;
    logic       next_row_two;

    assign room[t] = ~occupancy[t][2];
    assign write_trib[t] = accept & (head_trib == 5'(t));
    assign filled = occupancy[t] + 3'(write_trib[t]);
    assign emptied = write_trib[t] ? occupancy[t] : occupancy[t] - 3'd1;
    assign next_read = read_pointer[t] + 2'd1;

    // Run flag of the head row and the one behind it, with this cycle's write
    always_comb begin
      head_row_two = row_count[{5'(t), read_pointer[t]}] > 6'd16;
      next_row_two = row_count[{5'(t), next_read}] > 6'd16;
      if (write_trib[t] && write_pointer[t] == read_pointer[t]) begin
        head_row_two = head_long;
      end
      if (write_trib[t] && write_pointer[t] == next_read) begin
        next_row_two = head_long;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        occupancy[t] <= 3'd0;
        write_pointer[t] <= 2'd0;
        read_pointer[t] <= 2'd0;
        staged[t] <= 1'b0;
        head_two[t] <= 1'b0;
      end else begin
        if (write_trib[t]) begin
          write_pointer[t] <= write_pointer[t] + 2'd1;
        end
        if (pick[t]) begin
          occupancy[t] <= emptied;
          read_pointer[t] <= next_read;
          staged[t] <= filled >= 3'd2;
          head_two[t] <= next_row_two;
        end else begin
          occupancy[t] <= filled;
          staged[t] <= filled != 3'd0;
          head_two[t] <= head_row_two;
        end
      end
    end
  end

  // Staging read of the picked row
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stg_ren <= 1'b0;
    end else begin
      stg_ren <= |pick;
    end
  end

  always_comb begin
    pick_row = '0;
    for (int t = 0; t < 32; t++) begin
      pick_row = pick_row | ({7{pick[t]}} & {5'(t), read_pointer[t]});
    end
  end

  always_ff @(posedge clk) begin
    stg_raddr <= pick_row;
  end

  assign lookup_count = row_count[lookup_row];

  // Check the picks against the staged rows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pick & ~staged) == '0);
      assert ((pick & (pick - 32'd1)) == '0);
    end
  end

endmodule
