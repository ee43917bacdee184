// Ingress cell assembly

module cell_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [287:0] beat_data,
  output logic         beat_ready,
  output logic         cell_valid,
  output logic [575:0] cell_data,
  input  logic         cell_pop
);

  logic [287:0] low_half [2];
  logic [287:0] high_half [2];
  logic         write_entry;
  logic         write_high;
  logic         read_entry;
  logic [1:0]   cells;
  logic [1:0]   cells_next;
  logic [1:0]   count_if_held;
  logic [1:0]   count_if_popped;
  logic         ready_q;
  logic         transfer;
  logic         complete;

  assign transfer = beat_valid & beat_ready;
  assign complete = transfer & write_high;

  // Count complete cells
  assign count_if_held = complete ? cells + 2'd1 : cells;
  assign count_if_popped = complete ? cells : cells - 2'd1;
  assign cells_next = cell_pop ? count_if_popped : count_if_held;

  // Load the half-slot under the write pointer whenever it is free. The
  // enable does not wait for beat_valid, which keeps the partition pin off
  // the wide enable; an unused load is overwritten by the next beat.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      if (write_high) begin
        high_half[write_entry] <= beat_data;
      end else begin
        low_half[write_entry] <= beat_data;
      end
    end
  end

  // Pointers and cell count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      write_high <= 1'b0;
      read_entry <= 1'b0;
      cells <= 2'd0;
    end else begin
      if (transfer) begin
        write_high <= ~write_high;
      end
      if (complete) begin
        write_entry <= ~write_entry;
      end
      if (cell_pop) begin
        read_entry <= ~read_entry;
      end
      cells <= cells_next;
    end
  end

  // Ready for the next beat while a half-slot stays free. It leaves reset
  // one edge ahead of the rest, with release_n, so that a beat offered in
  // the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (!release_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cells_next != 2'd2;
    end
  end

  assign beat_ready = ready_q;
  assign cell_valid = cells != 2'd0;
  assign cell_data = {high_half[read_entry], low_half[read_entry]};

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (transfer) begin
        assert (beat_last == write_high);
      end
      if (cell_pop) begin
        assert (cells != 2'd0);
      end
    end
  end

endmodule
