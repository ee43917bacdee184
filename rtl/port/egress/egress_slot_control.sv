// Egress slot allocation and memory writes

module egress_slot_control #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          cell_valid,
  input  logic [511:0]  cell_payload,
  input  logic [1:0]    run_last,
  input  logic [19:0]   run_trib,
  input  logic [15:0]   run_fill,
  input  logic [23:0]   run_offset,
  output logic          cell_release,
  input  logic [127:0]  read_count,
  input  logic [63:0]   read_step,
  output logic [127:0]  write_count,
  output logic [255:0]  write_bytes,
  output logic [1023:0] slot_fill,
  output logic [1:0]    egf_wen,
  output logic [13:0]   egf_waddr,
  output logic [255:0]  egf_wdata
);

  logic [1:0]   run_index;
  logic [3:0]   alloc_count [32];
  logic [31:0]  room_one;
  logic [31:0]  room_two;

  logic         first_valid;
  logic         second_valid;
  logic [1:0]   second_index;
  logic [4:0]   first_trib;
  logic [4:0]   second_trib;
  logic [3:0]   first_fill;
  logic [3:0]   second_fill;
  logic [5:0]   first_offset;
  logic [5:0]   second_offset;
  logic         same_trib;
  logic [2:0]   first_slot;
  logic [2:0]   second_slot;
  logic         first_ok;
  logic         second_ok;
  logic         take_first;
  logic         take_second;
  logic         first_note;
  logic         second_note;
  logic [1:0]   taken;

  logic         record_first;
  logic         record_second;
  logic [4:0]   record_first_trib;
  logic [4:0]   record_second_trib;
  logic [2:0]   record_first_slot;
  logic [2:0]   record_second_slot;
  logic [3:0]   record_first_fill;
  logic [3:0]   record_second_fill;

  logic [127:0] lane_data [2];
  logic [3:0]   write_count_q [32];
  logic [7:0]   write_bytes_q [32];
  logic [3:0]   fill_q [32][8];

  // Runs offered this cycle, in cell order
  assign second_index = run_index + 2'd1;
  assign first_valid = cell_valid & ~flush;
  assign second_valid = first_valid & (run_index != run_last) & (LANES > 1);
  assign first_trib = run_trib[5 * run_index +: 5];
  assign second_trib = run_trib[5 * second_index +: 5];
  assign first_fill = run_fill[4 * run_index +: 4];
  assign second_fill = run_fill[4 * second_index +: 4];
  assign first_offset = run_offset[6 * run_index +: 6];
  assign second_offset = run_offset[6 * second_index +: 6];
  assign same_trib = first_trib == second_trib;

  // Choose slots. A tributary's runs alternate between the banks, so the
  // other bank always has room while the tributary has any.
  assign first_slot = alloc_count[first_trib][2:0];
  assign second_slot = same_trib ? first_slot + 3'd1 : alloc_count[second_trib][2:0];
  assign first_ok = room_one[first_trib];
  assign second_ok = same_trib ? room_two[first_trib] : room_one[second_trib] & (second_slot[0] != first_slot[0]);
  assign take_first = first_valid & first_ok;
  assign take_second = take_first & second_valid & second_ok;
  assign taken = {1'b0, take_first} + {1'b0, take_second};
  assign cell_release = take_first & ((run_index == run_last) | (take_second & (second_index == run_last)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_index <= 2'd0;
    end else if (flush || cell_release) begin
      run_index <= 2'd0;
    end else begin
      run_index <= run_index + taken;
    end
  end

  // Room flags for the next cycle take this cycle's allocations and reads,
  // so a slot freed by a pick is reused in the next cycle
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      logic [1:0] step;
      logic [3:0] used;
      logic       one_if [8];
      logic       two_if [8];
      step = {1'b0, take_first & (first_trib == 5'(t))} + {1'b0, take_second & (second_trib == 5'(t))};
      used = alloc_count[t] - read_count[4 * t +: 4];
      // Index by the change in use, two's complement in three bits
      for (int d = 0; d < 8; d++) begin
        one_if[d] = (int'(used) + ((d < 5) ? d : d - 8)) < 10;
        two_if[d] = (int'(used) + ((d < 5) ? d : d - 8)) < 9;
      end
      if (!rst_n) begin
        room_one[t] <= 1'b1;
        room_two[t] <= 1'b1;
      end else begin
        room_one[t] <= one_if[3'd2 + {1'b0, step} - {1'b0, read_step[2 * t +: 2]}];
        room_two[t] <= two_if[3'd2 + {1'b0, step} - {1'b0, read_step[2 * t +: 2]}];
      end
    end
  end

  // Note the fill of each offered run that has room, before the decision.
  // That slot is free and is the one the run will take, and a run that
  // waits a cycle writes the same value again.
  assign first_note = first_valid & first_ok;
  assign second_note = second_valid & (same_trib ? room_two[first_trib] : room_one[second_trib]);

  // Count allocated slots
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      logic first_here;
      logic second_here;
      first_here = take_first & (first_trib == 5'(t));
      second_here = take_second & (second_trib == 5'(t));
      if (!rst_n) begin
        alloc_count[t] <= 4'd0;
      end else begin
        alloc_count[t] <= alloc_count[t] + {3'b000, first_here} + {3'b000, second_here};
      end
      if (first_note && first_trib == 5'(t)) begin
        fill_q[t][first_slot] <= first_fill;
      end
      if (second_note && second_trib == 5'(t)) begin
        fill_q[t][second_slot] <= second_fill;
      end
    end
  end

  // Record the runs taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_first <= 1'b0;
      record_second <= 1'b0;
    end else begin
      record_first <= take_first;
      record_second <= take_second;
    end
  end

  always_ff @(posedge clk) begin
    record_first_trib <= first_trib;
    record_second_trib <= second_trib;
    record_first_slot <= first_slot;
    record_second_slot <= second_slot;
    record_first_fill <= first_fill;
    record_second_fill <= second_fill;
  end

  // Split lanes
  for (genvar i = 0; i < 2; i++) begin : g_lane
    if (i < LANES) begin : g_used
      egress_split_lane u_lane (
        .clk      (clk),
        .load     (i == 0 ? first_valid : second_valid),
        .payload  (cell_payload),
        .offset   (i == 0 ? first_offset : second_offset),
        .run_data (lane_data[i])
      );
    end else begin : g_unused
      assign lane_data[i] = 128'd0;
    end
  end

  // Write each run to its bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic first_here;
      logic second_here;
      first_here = record_first & (record_first_slot[0] == 1'(b));
      second_here = record_second & (record_second_slot[0] == 1'(b));
      if (!rst_n) begin
        egf_wen[b] <= 1'b0;
        egf_waddr[7 * b +: 7] <= 7'd0;
      end else begin
        egf_wen[b] <= first_here | second_here;
        if (first_here) begin
          egf_waddr[7 * b +: 7] <= {record_first_trib, record_first_slot[2:1]};
        end else if (second_here) begin
          egf_waddr[7 * b +: 7] <= {record_second_trib, record_second_slot[2:1]};
        end
      end
      if (first_here) begin
        egf_wdata[128 * b +: 128] <= lane_data[0];
      end else if (second_here) begin
        egf_wdata[128 * b +: 128] <= lane_data[1];
      end
    end
  end

  // Publish counts to the joiner with the write
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      logic first_here;
      logic second_here;
      first_here = record_first & (record_first_trib == 5'(t));
      second_here = record_second & (record_second_trib == 5'(t));
      if (!rst_n) begin
        write_count_q[t] <= 4'd0;
        write_bytes_q[t] <= 8'd0;
      end else begin
        write_count_q[t] <= write_count_q[t] + {3'b000, first_here} + {3'b000, second_here};
        write_bytes_q[t] <= write_bytes_q[t] + (first_here ? {4'd0, record_first_fill} + 8'd1 : 8'd0) + (second_here ? {4'd0, record_second_fill} + 8'd1 : 8'd0);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      write_count[4 * t +: 4] = write_count_q[t];
      write_bytes[8 * t +: 8] = write_bytes_q[t];
      for (int k = 0; k < 8; k++) begin
        slot_fill[32 * t + 4 * k +: 4] = fill_q[t][k];
      end
    end
  end

  // Two runs of one cycle never share a bank
  always_ff @(posedge clk) begin
    if (rst_n && record_first && record_second) begin
      assert (record_first_slot[0] != record_second_slot[0]);
    end
  end

endmodule
