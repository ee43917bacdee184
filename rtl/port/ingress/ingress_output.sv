// Ingress cell output stage

module ingress_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         merge_valid,
  input  logic         merge_first,
  input  logic         merge_last,
  input  logic [511:0] placed,
  input  logic [63:0]  header,
  output logic         stall,
  output logic         take,
  output logic         cell_out_valid,
  output logic         cell_out_last,
  output logic [287:0] cell_out_data,
  input  logic         cell_out_ready,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  logic [511:0] payload;
  logic [511:0] gathered;
  logic         waiting;
  logic [511:0] waiting_payload;
  logic [63:0]  waiting_header;
  logic [287:0] second_beat;
  logic         out_free;
  logic         load;
  logic         moved;

  // Second rotator stage lands here, on top of the runs already gathered
  assign gathered = (merge_first ? 512'd0 : payload) | placed;

  // Hold the lanes back only on a finished cell with the waiting slot taken,
  // so that the stall comes from flip-flops and not from cell_out_ready
  assign stall = merge_valid & merge_last & waiting;
  assign take = merge_valid & ~stall & ~flush;

  always_ff @(posedge clk) begin
    if (take && !merge_last) begin
      payload <= gathered;
    end
  end

  // Finished cell waits here for the beat registers
  assign out_free = ~cell_out_valid | (cell_out_last & cell_out_ready);
  assign load = waiting & out_free & ~flush;
  assign moved = cell_out_valid & cell_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting <= 1'b0;
    end else if (take && merge_last) begin
      waiting <= 1'b1;
    end else if (load) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && merge_last) begin
      waiting_payload <= gathered;
      waiting_header <= header;
    end
  end

  // Header and payload bytes 0 to 27 first, bytes 28 to 63 second
  always_ff @(posedge clk) begin
    if (load) begin
      cell_out_data <= {waiting_payload[223:0], waiting_header};
      second_beat <= waiting_payload[511:224];
    end else if (moved && !cell_out_last) begin
      cell_out_data <= second_beat;
    end
  end

  // A flush drops a cell that has not started and lets a started one finish.
  // A core reset drops the valid at once, even a started cell's. Both
  // flip-flops shift through a multiplexer, because the library has no scan
  // flip-flop with a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_out_valid <= 1'b0;
      cell_out_last <= 1'b0;
    end else if (scan_en) begin
      cell_out_valid <= scan_in;
      cell_out_last <= cell_out_valid;
    end else if (load) begin
      cell_out_valid <= 1'b1;
      cell_out_last <= 1'b0;
    end else if (moved && cell_out_last) begin
      cell_out_valid <= 1'b0;
      cell_out_last <= 1'b0;
    end else if (moved) begin
      cell_out_last <= 1'b1;
    end else if (flush && !cell_out_last) begin
      cell_out_valid <= 1'b0;
    end
  end

  assign scan_out = cell_out_last;

endmodule
