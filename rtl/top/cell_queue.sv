// Egress cell queue of one port

module cell_queue #(
  parameter int COPIES = 8,
  parameter int BEAT_COPIES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [3*COPIES-1:0] load,
  input  logic [575:0]        load_data,
  output logic [1:0]          count,
  output logic                cell_in_valid,
  output logic                cell_in_last,
  output logic [287:0]        cell_in_data,
  input  logic                cell_in_ready
);

  localparam int SLICE = 576 / COPIES;
  localparam int BEAT_SLICE = 288 / BEAT_COPIES;

  logic [575:0] entry [3];
  logic [5:0]   beat [BEAT_COPIES];
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         beat_take;
  logic         beat_load;
  logic         beat_clock;
  logic         high_next;
  logic         valid_q;
  logic         last_q;
  logic [287:0] next_beat;
  logic [287:0] data_q;

  // Write the flagged entry, each flag copy enabling its own slice
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      for (int e = 0; e < 3; e++) begin
        if (load[3*c + e]) begin
          entry[e][SLICE*c +: SLICE] <= load_data[SLICE*c +: SLICE];
        end
      end
    end
  end

  // The beat register takes the next half when it is empty or its beat
  // leaves. The entry frees as its high half moves out.
  assign push = load[2:0] != 3'b000;
  assign beat_take = ~valid_q | cell_in_ready;
  assign beat_load = beat_take & (count_q != 2'd0);
  assign high_next = beat[0][1] | beat[0][3] | beat[0][5];
  assign pop = beat_load & high_next;

  // Count cells
  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_q + 2'd1;
      2'b01: count_next = count_q - 2'd1;
      default: count_next = count_q;
    endcase
  end

  // Next half to send, one-hot over the six halves (bit 2e+h is half h of
  // entry e), with a copy for each slice of the beat select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      for (int c = 0; c < BEAT_COPIES; c++) begin
        beat[c] <= 6'b000001;
      end
    end else begin
      count_q <= count_next;
      if (beat_load) begin
        for (int c = 0; c < BEAT_COPIES; c++) begin
          beat[c] <= {beat[c][4:0], beat[c][5]};
        end
      end
    end
  end

  // Select the next half
  always_comb begin
    next_beat = '0;
    for (int c = 0; c < BEAT_COPIES; c++) begin
      for (int e = 0; e < 3; e++) begin
        for (int h = 0; h < 2; h++) begin
          next_beat[BEAT_SLICE*c +: BEAT_SLICE] = next_beat[BEAT_SLICE*c +: BEAT_SLICE]
            | ({BEAT_SLICE{beat[c][2*e+h]}} & entry[e][288*h + BEAT_SLICE*c +: BEAT_SLICE]);
        end
      end
    end
  end

  // Beat register towards the port. It sits behind its own clock gate, so
  // cell_in_ready reaches only that gate's enable and the flags below.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    data_q <= next_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else if (beat_take) begin
      valid_q <= count_q != 2'd0;
      last_q <= high_next;
    end
  end

  assign count = count_q;
  assign cell_in_valid = valid_q;
  assign cell_in_last = last_q;
  assign cell_in_data = data_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push) begin
        assert (count_q != 2'd3);
      end
      for (int c = 0; c < COPIES; c++) begin
        assert (load[3*c +: 3] == load[2:0]);
      end
      for (int c = 1; c < BEAT_COPIES; c++) begin
        assert (beat[c] == beat[0]);
      end
    end
  end

endmodule
