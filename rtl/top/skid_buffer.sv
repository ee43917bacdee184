// Two-entry input register with registered ready

module skid_buffer #(
  parameter int WIDTH = 576,
  parameter int HEADER = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              release_n,
  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_data,
  output logic              in_ready,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  output logic [HEADER-1:0] out_header,
  input  logic              out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_entry;
  logic             read_entry;
  logic             header_entry;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             transfer;

  assign transfer = in_valid & in_ready;

  // Count entries
  always_comb begin
    case ({transfer, out_pop})
      2'b10: count_next = count + 2'd1;
      2'b01: count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  // Load the free entry under the write pointer on every ready cycle, so the
  // input pins go straight into flip-flops and in_valid only moves pointers.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry[write_entry] <= in_data;
    end
  end

  // Pointers and count. The read pointer has a copy that selects only the
  // header, so the decode behind it does not wait for the wide select tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      header_entry <= 1'b0;
      count <= 2'd0;
    end else begin
      if (transfer) begin
        write_entry <= ~write_entry;
      end
      if (out_pop) begin
        read_entry <= ~read_entry;
        header_entry <= ~header_entry;
      end
      count <= count_next;
    end
  end

  // Ready while an entry stays free. It leaves reset one edge ahead of the
  // rest, with release_n, so that a transfer offered in the first cycle
  // after reset is taken.
  always_ff @(posedge clk) begin
    if (!release_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= count_next != 2'd2;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_entry];
  assign out_header = entry[header_entry][HEADER-1:0];

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (out_pop) begin
        assert (count != 2'd0);
      end
      assert (header_entry == read_entry);
    end
  end

endmodule
