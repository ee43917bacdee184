// Egress chunk output queue

module egress_chunk_queue #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         hold,
  input  logic         reserve,
  output logic         space_ok,
  input  logic         chunk_valid,
  input  logic [4:0]   chunk_trib,
  input  logic [5:0]   chunk_count,
  input  logic [255:0] chunk_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [4:0]   out_trib,
  output logic [5:0]   out_count,
  output logic [255:0] out_data
);

  logic [266:0] entry [DEPTH];
  logic [2:0]   stored;
  logic [2:0]   reserved;
  logic         pop;
  logic [2:0]   place;
  logic [2:0]   reserved_next;

  // The oldest chunk always sits in entry 0
  assign out_valid = (stored != 3'd0) & ~hold & ~flush;
  assign pop = out_valid & out_ready;
  assign {out_trib, out_count, out_data} = entry[0];
  assign place = stored - {2'b00, pop};

  // Every chunk in flight holds a place, so the pipeline never stalls
  assign reserved_next = reserved + {2'b00, reserve} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stored <= 3'd0;
      reserved <= 3'd0;
      space_ok <= 1'b0;
    end else begin
      stored <= place + {2'b00, chunk_valid};
      reserved <= reserved_next;
      space_ok <= reserved_next < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (chunk_valid && place == 3'(i)) begin
        entry[i] <= {chunk_trib, chunk_count, chunk_data};
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1 < DEPTH ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reserved <= 3'(DEPTH));
      assert (stored <= reserved);
    end
  end

endmodule
