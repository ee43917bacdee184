// Two-entry cell buffer with registered ready

module skid_buffer #(
  parameter int WIDTH = 576,
  parameter int HEADER = 10,
  parameter int COPIES = 8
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
  input  logic              out_pop,
  input  logic              scan_en,
  input  logic              scan_in,
  output logic              scan_out
);

  localparam int SLICE = WIDTH / COPIES;

  logic [WIDTH-1:0]  entry [2];
  logic              write_entry;
  logic [COPIES-1:0] read_first;
  logic [COPIES-1:0] read_second;
  logic              header_entry;
  logic [1:0]        count;
  logic [1:0]        count_if_transfer;
  logic [1:0]        count_if_idle;
  logic [1:0]        count_next;
  logic              valid_if_transfer;
  logic              valid_if_idle;
  logic              ready_if_transfer;
  logic              ready_if_idle;
  logic              ready_next_if_transfer;
  logic              ready_next_if_idle;
  logic              valid_q;
  logic              ready_q;
  logic              transfer;

  assign transfer = in_valid & in_ready;

  // Count entries. in_valid comes from the fabric pin late in the cycle,
  // so each next value is prepared for both cases and the transfer only
  // picks one, which keeps the input one gate from its flip-flops.
  assign count_if_transfer = out_pop ? count : count + 2'd1;
  assign count_if_idle = out_pop ? count - 2'd1 : count;
  assign count_next = transfer ? count_if_transfer : count_if_idle;
  assign valid_if_transfer = count_if_transfer != 2'd0;
  assign valid_if_idle = count_if_idle != 2'd0;
  assign ready_if_transfer = count_if_transfer != 2'd2;
  assign ready_if_idle = count_if_idle != 2'd2;

  // Load the free entry under the write pointer on every ready cycle, so the
  // input pins go straight into flip-flops and in_valid only moves pointers.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry[write_entry] <= in_data;
    end
  end

  // Pointers, count and valid. The read pointer is one-hot, in one copy for
  // each slice of the output select, and one more for the header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      read_first <= '1;
      read_second <= '0;
      header_entry <= 1'b0;
      count <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      if (transfer) begin
        write_entry <= ~write_entry;
      end
      if (out_pop) begin
        read_first <= ~read_first;
        read_second <= ~read_second;
        header_entry <= ~header_entry;
      end
      count <= count_next;
      valid_q <= transfer ? valid_if_transfer : valid_if_idle;
    end
  end

  // Ready while an entry stays free
  // It clears as soon as the reset asserts, so that the fabric never hands a
  // cell to a slice in reset, and rises in the cycle where the slice leaves
  // it. It shifts through a multiplexer, because the library has no scan
  // flip-flop with a clear. The multiplexer sits in both prepared values to
  // keep in_valid one gate from the flip-flop.
  assign ready_next_if_transfer = scan_en ? scan_in : ready_if_transfer;
  assign ready_next_if_idle = scan_en ? scan_in : ready_if_idle;

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= transfer ? ready_next_if_transfer : ready_next_if_idle;
    end
  end

  assign in_ready = ready_q;
  assign scan_out = ready_q;
  assign out_valid = valid_q;
  assign out_header = entry[header_entry][HEADER-1:0];

  // Select the head, one slice for each pointer copy
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      out_data[SLICE*c +: SLICE] = ({SLICE{read_first[c]}} & entry[0][SLICE*c +: SLICE])
        | ({SLICE{read_second[c]}} & entry[1][SLICE*c +: SLICE]);
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (out_pop) begin
        assert (count != 2'd0);
      end
      assert (read_first == {COPIES{~header_entry}});
      assert (read_second == {COPIES{header_entry}});
      assert (valid_q == (count != 2'd0));
    end
  end

endmodule
