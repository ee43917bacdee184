// Egress cell input stage

module egress_cell_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         flush,
  input  logic         discard,
  input  logic         cell_in_valid,
  input  logic         cell_in_last,
  input  logic [287:0] cell_in_data,
  output logic         cell_in_ready,
  output logic         cell_drop,
  input  logic         cell_release,
  output logic         cell_valid,
  output logic [511:0] cell_payload,
  output logic [1:0]   run_last,
  output logic [19:0]  run_trib,
  output logic [15:0]  run_fill,
  output logic [23:0]  run_offset,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // Two cell buffers, one filled while the lanes split the other
  logic [287:0] first_half [2];
  logic [287:0] second_half [2];
  logic [1:0]   parsed_last [2];
  logic [19:0]  parsed_trib [2];
  logic [15:0]  parsed_fill [2];
  logic [23:0]  parsed_offset [2];
  logic [1:0]   full;
  logic         fill_index;
  logic         split_index;
  logic         assembling;
  logic         spoiled;
  logic         ready_q;

  logic         take;
  logic         take_first;
  logic         take_second;
  logic         keep_first;
  logic         header_bad;
  logic         complete;
  logic [1:0]   full_next;
  logic         fill_index_next;
  logic         assembling_next;
  logic         spoiled_next;

  logic [1:0]   header_last;
  logic [19:0]  header_trib;
  logic [15:0]  header_fill;
  logic [23:0]  header_offset;

  assign cell_in_ready = ready_q;
  assign take = cell_in_valid & ready_q;
  assign take_first = take & ~cell_in_last;
  assign take_second = take & cell_in_last;

  // Sample discard with the header. A reserved type is dropped at the second
  // beat, and the second beat of a cell dropped earlier finds no header.
  // A kept header that meets a flush before its second beat is spoiled, so
  // that the cell is dropped and counted when that beat comes.
  assign keep_first = take_first & ~discard & ~flush;
  assign header_bad = first_half[fill_index][3:0] != 4'd0;
  assign complete = take_second & assembling & ~header_bad & ~flush & ~spoiled;

  egress_header_parser u_header_parser (
    .header     (first_half[fill_index][63:0]),
    .run_last   (header_last),
    .run_trib   (header_trib),
    .run_fill   (header_fill),
    .run_offset (header_offset)
  );

  // Buffer state
  always_comb begin
    full_next = full;
    fill_index_next = fill_index;
    assembling_next = assembling;
    if (cell_release) begin
      full_next[split_index] = 1'b0;
    end
    if (take_second) begin
      assembling_next = 1'b0;
    end
    if (complete) begin
      full_next[fill_index] = 1'b1;
      fill_index_next = ~fill_index;
    end
    if (keep_first) begin
      assembling_next = 1'b1;
    end
    if (flush) begin
      full_next = 2'b00;
    end
    spoiled_next = assembling_next & ~keep_first & (spoiled | flush);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      fill_index <= 1'b0;
      split_index <= 1'b0;
      assembling <= 1'b0;
      spoiled <= 1'b0;
      cell_drop <= 1'b0;
    end else begin
      full <= full_next;
      assembling <= assembling_next;
      spoiled <= spoiled_next;
      if (flush) begin
        fill_index <= 1'b0;
        split_index <= 1'b0;
      end else begin
        fill_index <= fill_index_next;
        if (cell_release) begin
          split_index <= ~split_index;
        end
      end
      cell_drop <= (take_first & (discard | flush)) | (take_second & assembling & (header_bad | flush | spoiled));
    end
  end

  // Ready clears with the reset and rises in the cycle where the domain leaves it
  // It shifts through a multiplexer, because the library has no scan
  // flip-flop with a clear.
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      ready_q <= 1'b0;
    end else if (scan_en) begin
      ready_q <= scan_in;
    end else begin
      ready_q <= assembling_next | ~full_next[flush ? 1'b0 : fill_index_next];
    end
  end

  assign scan_out = ready_q;

  // Beat data and the parsed header
  always_ff @(posedge clk) begin
    if (keep_first) begin
      first_half[fill_index] <= cell_in_data;
    end
    if (complete) begin
      second_half[fill_index] <= cell_in_data;
      parsed_last[fill_index] <= header_last;
      parsed_trib[fill_index] <= header_trib;
      parsed_fill[fill_index] <= header_fill;
      parsed_offset[fill_index] <= header_offset;
    end
  end

  // Cell offered to the lanes
  assign cell_valid = full[split_index];
  assign cell_payload = {second_half[split_index], first_half[split_index][287:64]};
  assign run_last = parsed_last[split_index];
  assign run_trib = parsed_trib[split_index];
  assign run_fill = parsed_fill[split_index];
  assign run_offset = parsed_offset[split_index];

endmodule
