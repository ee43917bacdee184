// Egress chunk merge

module egress_chunk_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         pick_valid,
  input  logic [4:0]   pick_trib,
  input  logic         pick_first,
  input  logic [4:0]   pick_base,
  input  logic [4:0]   pick_fill_a,
  input  logic [4:0]   pick_fill_b,
  input  logic         pick_bank_a,
  input  logic         pick_final,
  input  logic [5:0]   pick_count,
  input  logic [255:0] egf_rdata,
  output logic         chunk_valid,
  output logic [4:0]   chunk_trib,
  output logic [5:0]   chunk_count,
  output logic [255:0] chunk_data
);

  // Read stage
  logic         read_valid;
  logic [4:0]   read_trib;
  logic         read_first;
  logic [4:0]   read_base;
  logic [4:0]   read_fill_a;
  logic [4:0]   read_fill_b;
  logic         read_bank_a;
  logic         read_final;
  logic [5:0]   read_count;
  logic [5:0]   read_end_a;

  // Merge stage
  logic         merge_valid;
  logic [4:0]   merge_trib;
  logic         merge_first;
  logic         merge_bank_a;
  logic         merge_final;
  logic [5:0]   merge_count;
  logic [255:0] merge_rdata;
  logic [119:0] merge_head;
  logic [31:0]  mask_base;
  logic [31:0]  mask_a;
  logic [31:0]  mask_count;
  logic [4:0]   shift_a;
  logic [5:0]   shift_b;
  logic         left_from_b;
  logic [3:0]   left_shift;

  logic [119:0] head_data [32];
  logic [255:0] gather_data;

  logic [127:0] slot_a;
  logic [127:0] slot_b;
  logic [255:0] base_data;
  logic [255:0] placed_a;
  logic [255:0] placed_b;
  logic [255:0] merged;
  logic [255:0] counted;
  logic [127:0] left_slot;
  logic [119:0] leftover;
  logic         last_valid;
  logic [4:0]   last_trib;
  logic [119:0] last_leftover;
  logic         bypass;
  logic [119:0] head_bytes;

  // Follow the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_trib <= pick_trib;
    read_first <= pick_first;
    read_base <= pick_base;
    read_fill_a <= pick_fill_a;
    read_fill_b <= pick_fill_b;
    read_bank_a <= pick_bank_a;
    read_final <= pick_final;
    read_count <= pick_count;
  end

  // Prepare byte masks and shifts with the read data
  assign read_end_a = {1'b0, read_base} + {1'b0, read_fill_a};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    merge_trib <= read_trib;
    merge_first <= read_first;
    merge_bank_a <= read_bank_a;
    merge_final <= read_final;
    merge_count <= read_count;
    merge_rdata <= egf_rdata;
    merge_head <= head_data[read_trib];
    for (int j = 0; j < 32; j++) begin
      mask_base[j] <= 6'(j) < {1'b0, read_base};
      mask_a[j] <= 6'(j) < read_end_a;
      mask_count[j] <= 6'(j) < read_count;
    end
    shift_a <= read_base;
    shift_b <= read_end_a;
    left_from_b <= read_fill_b != 5'd0;
    if (read_fill_b != 5'd0) begin
      left_shift <= 4'(6'd32 - read_end_a);
    end else begin
      left_shift <= 4'(6'd32 - {1'b0, read_base});
    end
  end

  // Place head or gathered bytes, then slot a, then slot b
  assign slot_a = merge_bank_a ? merge_rdata[255:128] : merge_rdata[127:0];
  assign slot_b = merge_bank_a ? merge_rdata[127:0] : merge_rdata[255:128];

  // Take the head bytes of the chunk just before from its own copy, since
  // the head register is written only at the end of that chunk's merge
  assign bypass = last_valid & (last_trib == merge_trib);
  assign head_bytes = bypass ? last_leftover : merge_head;
  assign base_data = merge_first ? {136'd0, head_bytes} : gather_data;
  assign placed_a = {128'd0, slot_a} << {shift_a, 3'b000};
  assign placed_b = shift_b[5] ? 256'd0 : {128'd0, slot_b} << {shift_b[4:0], 3'b000};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (mask_base[j]) begin
        merged[8 * j +: 8] = base_data[8 * j +: 8];
      end else if (mask_a[j]) begin
        merged[8 * j +: 8] = placed_a[8 * j +: 8];
      end else begin
        merged[8 * j +: 8] = placed_b[8 * j +: 8];
      end
      counted[8 * j +: 8] = mask_count[j] ? merged[8 * j +: 8] : 8'd0;
    end
  end

  // Bytes past the chunk stay in the tributary's head register
  assign left_slot = left_from_b ? slot_b : slot_a;
  assign leftover = 120'(left_slot >> {left_shift, 3'b000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= merge_valid & merge_final & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    last_trib <= merge_trib;
    last_leftover <= leftover;
    if (merge_valid && merge_final) begin
      head_data[merge_trib] <= leftover;
    end
    if (merge_valid && !merge_final) begin
      gather_data <= merged;
    end
  end

  assign chunk_valid = merge_valid & merge_final & ~flush;
  assign chunk_trib = merge_trib;
  assign chunk_count = merge_count;
  assign chunk_data = counted;

endmodule
