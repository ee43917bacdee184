// Port control

module port_control #(
  parameter int HOLD_SETTLE = 1,
  parameter int DRAIN_CYCLES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         line_reset_n,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [5:0]   cfg_addr,
  input  logic [8:0]   cfg_data,
  output logic [31:0]  map_valid,
  output logic [95:0]  map_dest,
  output logic [159:0] map_etrib,
  output logic [255:0] dest_members,
  output logic [31:0]  trib_hold,
  input  logic [31:0]  trib_staged,
  input  logic         chunk_drop,
  input  logic         cell_drop,
  output logic [15:0]  stat_chunk_drops,
  output logic [15:0]  stat_cell_drops,
  output logic         select_a,
  output logic         select_b,
  input  logic         gate_a_open,
  input  logic         gate_b_open,
  output logic         rate_sel,
  input  logic         rate_ack,
  output logic         line_open,
  input  logic         line_open_seen,
  input  logic         line_idle,
  input  logic         ingress_empty,
  input  logic         egress_empty,
  output logic         egress_stop,
  output logic         egress_discard,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  typedef enum logic [2:0] {
    CLOSED,
    DRAIN,
    CLOSE,
    SELECT,
    ACKNOWLEDGE,
    OPEN
  } rate_state_t;

  logic        accept;
  logic        pending;
  logic        pending_next;
  logic [5:0]  pending_addr;
  logic [8:0]  pending_data;
  logic        pending_map;
  logic        pending_rate;
  logic [4:0]  pending_trib;
  logic        staged_now;
  logic [1:0]  hold_age;
  logic        hold_settled;
  logic        apply_map;
  logic        done;
  logic        rate;
  logic        rate_written;
  logic        target;
  logic        rate_ack_synced;
  logic        open_seen_synced;
  logic        idle_synced;
  logic        drained;
  logic [3:0]  drain_count;
  logic        opened;
  rate_state_t state;

  // Configuration input register
  assign accept = cfg_valid & cfg_ready;
  assign pending_map = pending & ~pending_addr[5];
  assign pending_rate = pending & (pending_addr == 6'd32);
  assign pending_trib = pending_addr[4:0];
  assign staged_now = trib_staged[pending_trib];

  // Trust trib_staged only once the hold has been in force for HOLD_SETTLE cycles,
  // so that a chunk taken just before the hold is counted.
  assign hold_settled = hold_age >= 2'(HOLD_SETTLE);

  assign apply_map = pending_map & hold_settled & ~staged_now;
  assign done = pending & (~pending_map | apply_map);
  assign pending_next = accept | (pending & ~done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      hold_age <= 2'd0;
    end else begin
      pending <= pending_next;
      if (accept) begin
        hold_age <= 2'd0;
      end else if (pending & ~hold_settled) begin
        hold_age <= hold_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_addr <= cfg_addr;
      pending_data <= cfg_data;
    end
  end

  // Ready clears with the reset and rises in the cycle where the domain leaves it
  // It shifts through a multiplexer, because the library has no scan
  // flip-flop with a clear.
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      cfg_ready <= 1'b0;
    end else if (scan_en) begin
      cfg_ready <= scan_in;
    end else begin
      cfg_ready <= ~pending_next;
    end
  end

  assign scan_out = cfg_ready;

  // Hold new chunks of a tributary while its map write waits
  for (genvar t = 0; t < 32; t++) begin : g_hold
    assign trib_hold[t] = pending_map & (pending_trib == 5'(t));
  end

  // Map registers and destination membership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= '0;
      map_dest <= '0;
      map_etrib <= '0;
      dest_members <= '0;
    end else if (apply_map) begin
      map_valid[pending_trib] <= pending_data[8];
      map_dest[3*pending_trib +: 3] <= pending_data[2:0];
      map_etrib[5*pending_trib +: 5] <= pending_data[7:3];
      for (int d = 0; d < 8; d++) begin
        dest_members[32*d + int'(pending_trib)] <= pending_data[8] & (pending_data[2:0] == 3'(d));
      end
    end
  end

  // Rate register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= 1'b0;
      rate_written <= 1'b0;
    end else if (pending_rate) begin
      rate <= pending_data[0];
      rate_written <= 1'b1;
    end
  end

  // Line side state for the drain
  // The rate_ack synchronizer resets to the opposite of rate_sel, so that no
  // acknowledgement is seen before the framer's own rate_ack has crossed.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_rate_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rate_ack),
    .q     (rate_ack_synced)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_open_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_open_seen),
    .q     (open_seen_synced)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_idle),
    .q     (idle_synced)
  );

  // Require the drained state for DRAIN_CYCLES cycles in a row, because the line
  // flags and the FIFO pointers cross in separate synchronizers and may disagree for a cycle.
  assign drained = ~open_seen_synced & idle_synced & ingress_empty & egress_empty;

  // Drain, close both gates, open the new one and wait for the framer
  // A newer rate waits until the framer has acknowledged the one in progress,
  // and the first rate after a core reset waits until the framer has followed
  // rate_sel back to 0, because rate_ack is a level and cannot tell an old
  // value from a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      target <= 1'b0;
      select_a <= 1'b0;
      select_b <= 1'b0;
      rate_sel <= 1'b0;
      line_open <= 1'b0;
      opened <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      case (state)
        CLOSED: begin
          if (rate_written && (rate_ack_synced == rate_sel)) begin
            state <= CLOSE;
          end
        end
        OPEN: begin
          if ((rate != rate_sel) & open_seen_synced) begin
            state <= DRAIN;
            line_open <= 1'b0;
            drain_count <= 4'd0;
          end
        end
        DRAIN: begin
          if (!drained) begin
            drain_count <= 4'd0;
          end else if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= CLOSE;
            select_a <= 1'b0;
            select_b <= 1'b0;
          end else begin
            drain_count <= drain_count + 4'd1;
          end
        end
        CLOSE: begin
          if (!gate_a_open & !gate_b_open) begin
            state <= SELECT;
            target <= rate;
            select_a <= rate;
            select_b <= ~rate;
          end
        end
        SELECT: begin
          if (target ? gate_a_open : gate_b_open) begin
            state <= ACKNOWLEDGE;
            rate_sel <= target;
          end
        end
        ACKNOWLEDGE: begin
          if ((rate_ack_synced == rate_sel) && (rate != rate_sel)) begin
            state <= DRAIN;
            drain_count <= 4'd0;
          end else if (rate_ack_synced == rate_sel) begin
            state <= OPEN;
            line_open <= 1'b1;
            opened <= 1'b1;
          end
        end
        default: begin
          state <= CLOSED;
        end
      endcase
    end
  end

  assign egress_stop = ~line_open;
  assign egress_discard = ~opened | ~line_reset_n;

  // Discard counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_chunk_drops <= 16'd0;
      stat_cell_drops <= 16'd0;
    end else begin
      if (chunk_drop) begin
        stat_chunk_drops <= stat_chunk_drops + 16'd1;
      end
      if (cell_drop) begin
        stat_cell_drops <= stat_cell_drops + 16'd1;
      end
    end
  end

endmodule
