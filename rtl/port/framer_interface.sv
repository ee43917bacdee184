// Framer interface and crossing FIFOs

module framer_interface (
  input  logic         line_clk,
  input  logic         line_reset_n,
  input  logic         line_release_n,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_release_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         fr_in_valid,
  output logic         fr_in_ready,
  input  logic [4:0]   fr_in_trib,
  input  logic [5:0]   fr_in_count,
  input  logic [255:0] fr_in_data,
  output logic         fr_out_valid,
  input  logic         fr_out_ready,
  output logic [4:0]   fr_out_trib,
  output logic [5:0]   fr_out_count,
  output logic [255:0] fr_out_data,
  input  logic         line_open,
  output logic         line_open_seen,
  output logic         line_idle,
  output logic         ingress_empty,
  output logic         egress_empty,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [4:0]   in_trib,
  output logic [5:0]   in_count,
  output logic [255:0] in_data,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [4:0]   out_trib,
  input  logic [5:0]   out_count,
  input  logic [255:0] out_data
);

  localparam int CHUNK_WIDTH = 5 + 6 + 256;

  logic                   ingress_scan;
  logic                   egress_scan;
  logic                   line_open_synced;
  logic                   chunk_valid;
  logic [CHUNK_WIDTH-1:0] chunk;
  logic                   ingress_write_ready;
  logic [3:0]             ingress_used;
  logic [3:0]             ingress_pending;
  logic                   ingress_line_rst_n;
  logic                   ingress_line_release_n;
  logic                   egress_line_release_n;
  logic                   egress_read_valid;
  logic                   egress_read_ready;
  logic [CHUNK_WIDTH-1:0] egress_read_data;
  logic [CHUNK_WIDTH-1:0] ingress_read_data;
  logic                   egress_empty_line;

  // Bring the open state into the line domain
  // Leave it without a reset, because the line domain keeps running through a line
  // reset, and after a gate opens the line reset lasts long enough to flush it.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_open_sync (
    .clk   (line_clk),
    .rst_n (1'b1),
    .d     (line_open),
    .q     (line_open_synced)
  );

  // Register the framer input
  // Clear the valid with the FIFO pointers, because the write side enters reset
  // at once and a chunk kept until the next edge would find no room.
  // The handshake flip-flops below shift through a multiplexer, because the
  // library has no scan flip-flop with a clear.
  always_ff @(posedge line_clk or negedge ingress_line_rst_n) begin
    if (!ingress_line_rst_n) begin
      chunk_valid <= 1'b0;
    end else if (scan_en) begin
      chunk_valid <= egress_scan;
    end else begin
      chunk_valid <= fr_in_valid & fr_in_ready;
    end
  end

  always_ff @(posedge line_clk) begin
    if (fr_in_ready) begin
      chunk <= {fr_in_trib, fr_in_count, fr_in_data};
    end
  end

  // Take a chunk only while two more fit behind the registered one
  assign ingress_pending = ingress_used + {3'd0, chunk_valid};

  always_ff @(posedge line_clk or negedge ingress_line_release_n) begin
    if (!ingress_line_release_n) begin
      fr_in_ready <= 1'b0;
    end else if (scan_en) begin
      fr_in_ready <= chunk_valid;
    end else begin
      fr_in_ready <= line_open_synced & (ingress_pending <= 4'd6);
    end
  end

  async_fifo #(
    .WIDTH             (CHUNK_WIDTH),
    .READ_FREE_RUNNING (1'b1)
  ) u_ingress_fifo (
    .wr_clk            (line_clk),
    .wr_rst_n          (line_reset_n),
    .wr_release_n      (line_release_n),
    .rd_clk            (core_clk),
    .rd_rst_n          (core_reset_n),
    .rd_release_n      (core_release_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (ingress_scan),
    .wr_valid          (chunk_valid),
    .wr_ready          (ingress_write_ready),
    .wr_data           (chunk),
    .wr_used           (ingress_used),
    .wr_empty          (),
    .wr_side_rst_n     (ingress_line_rst_n),
    .wr_side_release_n (ingress_line_release_n),
    .rd_valid          (in_valid),
    .rd_ready          (in_ready),
    .rd_data           (ingress_read_data),
    .rd_side_rst_n     (),
    .rd_side_release_n ()
  );

  assign in_trib = ingress_read_data[CHUNK_WIDTH-1 -: 5];
  assign in_count = ingress_read_data[CHUNK_WIDTH-6 -: 6];
  assign in_data = ingress_read_data[255:0];
  assign ingress_empty = ~in_valid;

  async_fifo #(
    .WIDTH             (CHUNK_WIDTH),
    .READ_FREE_RUNNING (1'b0)
  ) u_egress_fifo (
    .wr_clk            (core_clk),
    .wr_rst_n          (core_reset_n),
    .wr_release_n      (core_release_n),
    .rd_clk            (line_clk),
    .rd_rst_n          (line_reset_n),
    .rd_release_n      (line_release_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (ingress_scan),
    .scan_out          (egress_scan),
    .wr_valid          (out_valid),
    .wr_ready          (out_ready),
    .wr_data           ({out_trib, out_count, out_data}),
    .wr_used           (),
    .wr_empty          (egress_empty),
    .wr_side_rst_n     (),
    .wr_side_release_n (),
    .rd_valid          (egress_read_valid),
    .rd_ready          (egress_read_ready),
    .rd_data           (egress_read_data),
    .rd_side_rst_n     (),
    .rd_side_release_n (egress_line_release_n)
  );

  // Framer output register
  assign egress_read_ready = ~fr_out_valid | fr_out_ready;
  assign egress_empty_line = ~egress_read_valid;

  always_ff @(posedge line_clk or negedge egress_line_release_n) begin
    if (!egress_line_release_n) begin
      fr_out_valid <= 1'b0;
    end else if (scan_en) begin
      fr_out_valid <= fr_in_ready;
    end else begin
      fr_out_valid <= egress_read_valid | (fr_out_valid & ~fr_out_ready);
    end
  end

  always_ff @(posedge line_clk) begin
    if (egress_read_valid & egress_read_ready) begin
      {fr_out_trib, fr_out_count, fr_out_data} <= egress_read_data;
    end
  end

  // Report the line side state for the drain
  always_ff @(posedge line_clk) begin
    line_open_seen <= line_open_synced;
  end

  always_ff @(posedge line_clk or negedge line_reset_n) begin
    if (!line_reset_n) begin
      line_idle <= 1'b1;
    end else if (scan_en) begin
      line_idle <= fr_out_valid;
    end else begin
      line_idle <= ~line_open_synced & ~fr_in_ready & ~chunk_valid & ~fr_out_valid & egress_empty_line;
    end
  end

  assign scan_out = line_idle;

  // Check that a registered chunk always finds room
  always_ff @(posedge line_clk) begin
    if (ingress_line_rst_n && chunk_valid && !test_mode) begin
      assert (ingress_write_ready);
    end
  end

endmodule
