// Run lengths and fill offsets

module ingress_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         item_valid,
  input  logic         item_data,
  input  logic         item_first,
  input  logic         item_last,
  input  logic [1:0]   item_run,
  input  logic [2:0]   item_dest,
  input  logic [4:0]   item_trib,
  input  logic [5:0]   item_count,
  input  logic [159:0] map_etrib,
  output logic         fill_valid,
  output logic         fill_first,
  output logic         fill_last,
  output logic [1:0]   fill_run,
  output logic [2:0]   fill_dest,
  output logic [4:0]   fill_etrib,
  output logic [4:0]   fill_length0,
  output logic [4:0]   fill_length1,
  output logic [6:0]   fill_offset0,
  output logic [6:0]   fill_offset1
);

  logic [5:0] count;
  logic [4:0] length0;
  logic [4:0] length1;
  logic [6:0] offset;
  logic [6:0] offset_next;

  // Split the chunk into runs of at most 16 bytes
  assign count = item_data ? item_count : 6'd0;
  assign length0 = (count > 6'd16) ? 5'd16 : count[4:0];
  assign length1 = (count > 6'd16) ? 5'(count - 6'd16) : 5'd0;

  // Capture the run lengths and egress tributary a cycle after the pick
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      fill_first <= item_first;
      fill_last <= item_last;
      fill_run <= item_run;
      fill_dest <= item_dest;
      fill_etrib <= map_etrib[5*item_trib +: 5];
      fill_length0 <= length0;
      fill_length1 <= length1;
    end
  end

  // Lane 0 places at the fill offset and lane 1 right behind it
  assign fill_offset0 = offset;
  assign fill_offset1 = offset + 7'(fill_length0);
  assign offset_next = offset + 7'(fill_length0) + 7'(fill_length1);

  // Return the offset to 0 when the cell closes
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      offset <= 7'd0;
    end else if (fill_valid) begin
      if (fill_last) begin
        offset <= 7'd0;
      end else begin
        offset <= offset_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush && fill_valid) begin
      assert (!fill_first || offset == 7'd0);
      assert (offset_next <= 7'd64);
    end
  end

endmodule
