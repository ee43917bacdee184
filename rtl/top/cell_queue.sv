// Egress cell queue of one port

module cell_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [575:0] push_data,
  output logic         full,
  output logic         cell_in_valid,
  output logic         cell_in_last,
  output logic [287:0] cell_in_data,
  input  logic         cell_in_ready
);

  logic [575:0] entry [3];
  logic [1:0]   write_entry;
  logic [1:0]   read_entry;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         high_next;
  logic         pop;
  logic         beat_take;
  logic         beat_load;
  logic         valid_q;
  logic         last_q;
  logic [287:0] data_q;
  logic [575:0] head;

  assign full = count == 2'd3;
  // Select the head entry; read_entry never reaches 3
  assign head = (read_entry == 2'd2) ? entry[2] : ((read_entry == 2'd1) ? entry[1] : entry[0]);

  // The beat register takes the next half when it is empty or its beat
  // leaves. The entry frees as its high half moves out.
  assign beat_take = ~valid_q | cell_in_ready;
  assign beat_load = beat_take & (count != 2'd0);
  assign pop = beat_load & high_next;

  // Count cells
  always_comb begin
    case ({push, pop})
      2'b10: count_next = count + 2'd1;
      2'b01: count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  // Cell storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_entry] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 2'd0;
      read_entry <= 2'd0;
      count <= 2'd0;
      high_next <= 1'b0;
    end else begin
      if (push) begin
        write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
      end
      if (pop) begin
        read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
      end
      if (beat_load) begin
        high_next <= ~high_next;
      end
      count <= count_next;
    end
  end

  // Beat register towards the port
  always_ff @(posedge clk) begin
    if (beat_take) begin
      data_q <= high_next ? head[575:288] : head[287:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else if (beat_take) begin
      valid_q <= count != 2'd0;
      last_q <= high_next;
    end
  end

  assign cell_in_valid = valid_q;
  assign cell_in_last = last_q;
  assign cell_in_data = data_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push) begin
        assert (!full);
      end
    end
  end

endmodule
