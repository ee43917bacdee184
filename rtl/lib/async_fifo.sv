// Crossing FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter bit READ_FREE_RUNNING = 1'b1
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_release_n,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_release_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             scan_in,
  output logic             scan_out,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_used,
  output logic             wr_empty,
  output logic             wr_side_rst_n,
  output logic             wr_side_release_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_side_rst_n,
  output logic             rd_side_release_n
);

  logic             write_coupled_n;
  logic             write_coupled_release_n;
  logic             read_coupled_n;
  logic             read_coupled_release_n;
  logic             coupling_scan;
  logic             write_clear_n;
  logic             read_clear_n;
  logic [WIDTH-1:0] storage [8];
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_gray_synced;
  logic [3:0]       read_binary_synced;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_synced;
  logic             full;
  logic             empty;
  logic             push;
  logic             pop;

  // Couple each side's reset to the other side's
  // The side with the free-running clock takes the other side's own reset on
  // its own edges, so that its logic acts on it in one cycle. The side whose
  // clock may stop follows the free-running side's whole reset at once, and
  // clears its pointers only on that coupling: its own reset stops its
  // handshake, but the free-running side keeps seeing a valid pointer until
  // it has stopped too, since a cleared pointer is not a Gray step.
  if (READ_FREE_RUNNING) begin : g_read_free
    reset_sync u_write_coupling (
      .clk        (wr_clk),
      .reset_in_n (rd_side_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .rst_n      (write_coupled_n),
      .release_n  (write_coupled_release_n),
      .scan_out   (coupling_scan)
    );

    clocked_reset_sync u_read_coupling (
      .clk          (rd_clk),
      .domain_rst_n (rd_rst_n),
      .reset_in_n   (wr_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (read_gray[3]),
      .rst_n        (read_coupled_n),
      .release_n    (read_coupled_release_n),
      .scan_out     (scan_out)
    );

    assign write_clear_n = write_coupled_n;
    assign read_clear_n = rd_side_rst_n;
  end else begin : g_write_free
    clocked_reset_sync u_write_coupling (
      .clk          (wr_clk),
      .domain_rst_n (wr_rst_n),
      .reset_in_n   (rd_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .rst_n        (write_coupled_n),
      .release_n    (write_coupled_release_n),
      .scan_out     (coupling_scan)
    );

    reset_sync u_read_coupling (
      .clk        (rd_clk),
      .reset_in_n (wr_side_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (read_gray[3]),
      .rst_n      (read_coupled_n),
      .release_n  (read_coupled_release_n),
      .scan_out   (scan_out)
    );

    assign write_clear_n = wr_side_rst_n;
    assign read_clear_n = read_coupled_n;
  end

  assign wr_side_rst_n = wr_rst_n & write_coupled_n;
  assign wr_side_release_n = wr_release_n & write_coupled_release_n;
  assign rd_side_rst_n = rd_rst_n & read_coupled_n;
  assign rd_side_release_n = rd_release_n & read_coupled_release_n;

  // Write pointer
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign wr_ready = ~full & wr_side_rst_n;
  assign push = wr_valid & wr_ready;
  assign write_binary_next = write_binary + {3'd0, push};

  // Clear the pointers at once, so that the other side never samples a stale one
  // The library has no scan flip-flop with a clear, so the pointers shift
  // through a multiplexer. Their clears come from reset synchronizers, which
  // hold them inactive in test mode.
  always_ff @(posedge wr_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (scan_en) begin
      {write_gray, write_binary} <= {write_gray[2:0], write_binary, coupling_scan};
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= wr_data;
    end
  end

  // Read pointer into the write side
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
  assign wr_used = write_binary - read_binary_synced;
  assign wr_empty = (write_gray == read_gray_synced) | ~wr_side_rst_n;

  // Read pointer
  assign empty = read_gray == write_gray_synced;
  assign rd_valid = ~empty & rd_side_rst_n;
  assign pop = rd_valid & rd_ready;
  assign read_binary_next = read_binary + {3'd0, pop};
  assign rd_data = storage[read_binary[2:0]];

  always_ff @(posedge rd_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (scan_en) begin
      {read_gray, read_binary} <= {read_gray[2:0], read_binary, write_gray[3]};
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Write pointer into the read side
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  // Check the pointers
  always_ff @(posedge wr_clk) begin
    if (wr_side_rst_n && !test_mode) begin
      assert (wr_used <= 4'd8);
    end
  end

endmodule
