// Ingress merge lanes

module ingress_merge #(
  parameter int LANES = 2,
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             head_valid,
  input  logic [WIDTH-1:0] head_meta,
  input  logic [255:0]     head_data,
  output logic             pop,
  input  logic             stall,
  output logic             merge_valid,
  output logic             merge_first,
  output logic             merge_last,
  output logic [2:0]       merge_dest,
  output logic [1:0]       run_valid,
  output logic [3:0]       run_index,
  output logic [9:0]       run_etrib,
  output logic [9:0]       run_length,
  output logic [511:0]     placed
);

  logic       head_first;
  logic       head_last;
  logic [1:0] head_run;
  logic [2:0] head_dest;
  logic [4:0] head_etrib;
  logic [4:0] head_length [2];
  logic [6:0] head_offset [2];
  logic       load;
  logic       take;
  logic       step;
  logic       final_step;
  logic [511:0] lane_placed [LANES];

  // Unpack the item as the core packs it
  assign head_first = head_meta[35];
  assign head_last = head_meta[34];
  assign head_run = head_meta[33:32];
  assign head_dest = head_meta[31:29];
  assign head_etrib = head_meta[28:24];
  assign head_length[0] = head_meta[23:19];
  assign head_length[1] = head_meta[18:14];
  assign head_offset[0] = head_meta[13:7];
  assign head_offset[1] = head_meta[6:0];

  // Advance unless the output holds a finished cell back
  assign load = ~stall;
  assign take = load & head_valid;
  assign final_step = (LANES > 1) | step | (head_length[1] == 5'd0);
  assign pop = take & final_step;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      step <= 1'b0;
      merge_valid <= 1'b0;
    end else if (load) begin
      merge_valid <= head_valid;
      if (head_valid) begin
        step <= ~final_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      merge_first <= head_first & ~step;
      merge_last <= head_last & final_step;
      merge_dest <= head_dest;
    end
  end

  // One run a lane and step
  for (genvar k = 0; k < 2; k++) begin : g_run
    if (k < LANES) begin : g_lane
      logic         run;
      logic [127:0] run_bytes;
      logic [4:0]   length;
      logic [5:0]   offset;

      if (LANES > 1) begin : g_fixed
        assign run = 1'(k);
      end else begin : g_stepped
        assign run = step;
      end

      assign run_bytes = run ? head_data[255:128] : head_data[127:0];
      assign length = run ? head_length[1] : head_length[0];
      assign offset = run ? head_offset[1][5:0] : head_offset[0][5:0];

      ingress_lane u_lane (
        .clk       (clk),
        .load      (take),
        .run_bytes (run_bytes),
        .length    (length),
        .offset    (offset),
        .placed    (lane_placed[k])
      );

      always_ff @(posedge clk) begin
        if (take) begin
          run_valid[k] <= length != 5'd0;
          run_index[2*k +: 2] <= head_run + 2'(run);
          run_etrib[5*k +: 5] <= head_etrib;
          run_length[5*k +: 5] <= length;
        end
      end
    end else begin : g_none
      assign run_valid[k] = 1'b0;
      assign run_index[2*k +: 2] = 2'd0;
      assign run_etrib[5*k +: 5] = 5'd0;
      assign run_length[5*k +: 5] = 5'd0;
    end
  end

  always_comb begin
    placed = '0;
    for (int k = 0; k < LANES; k++) begin
      placed = placed | lane_placed[k];
    end
  end

endmodule
