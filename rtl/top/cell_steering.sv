// Egress cell steering of one plane

module cell_steering #(
  parameter int PLANE = 0,
  parameter int COPIES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                head_valid,
  input  logic [9:0]          head_header,
  input  logic [575:0]        head_data,
  output logic                head_pop,
  input  logic [3:0]          queue_count,
  output logic [6*COPIES-1:0] queue_load,
  input  logic [1:0]          decoder_busy,
  output logic [1:0]          decoder_load,
  output logic [575:0]        move_data,
  output logic [15:0]         drop_count
);

  logic [3:0] cell_type;
  logic [2:0] destination;
  logic       here;
  logic       data_cell;
  logic       config_cell;
  logic       discard;
  logic [1:0] room;
  logic [1:0] push;
  logic [1:0] write_config;
  logic [1:0] pending;
  logic [2:0] write_entry [2];

  // Header fields
  assign cell_type = head_header[3:0];
  assign destination = head_header[9:7];
  assign here = destination[2:1] == PLANE[1:0];
  assign data_cell = head_valid & here & (cell_type == 4'd0);
  assign config_cell = head_valid & here & (cell_type == 4'd1);
  assign discard = head_valid & ~data_cell & ~config_cell;

  // Room in each queue. The queue's count leaves out the cell that this
  // plane writes at the next edge, which pending adds, and keeps a cell
  // that leaves in this cycle, so cell_in_ready stays off the decision.
  for (genvar j = 0; j < 2; j++) begin : g_room
    assign room[j] = ({1'b0, queue_count[2*j +: 2]} + {2'd0, pending[j]}) < 3'd3;
  end

  // Route to the queue or decoder of the addressed port
  assign push[0] = data_cell & ~destination[0] & room[0];
  assign push[1] = data_cell & destination[0] & room[1];
  assign write_config[0] = config_cell & ~destination[0] & ~decoder_busy[0] & ~decoder_load[0];
  assign write_config[1] = config_cell & destination[0] & ~decoder_busy[1] & ~decoder_load[1];
  assign head_pop = discard | (push != 2'b00) | (write_config != 2'b00);

  // Register the decision. Each queue entry gets its load flag in COPIES
  // copies, one for each slice of the entry, so that no flag drives a
  // whole cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      queue_load <= '0;
      decoder_load <= 2'b00;
      write_entry[0] <= 3'b001;
      write_entry[1] <= 3'b001;
    end else begin
      pending <= push;
      decoder_load <= write_config;
      for (int j = 0; j < 2; j++) begin
        for (int c = 0; c < COPIES; c++) begin
          queue_load[3*COPIES*j + 3*c +: 3] <= push[j] ? write_entry[j] : 3'b000;
        end
        if (push[j]) begin
          write_entry[j] <= {write_entry[j][1:0], write_entry[j][2]};
        end
      end
    end
  end

  // Hold the head while the decision is registered. It loads on every
  // edge, because an enable would put the decision or the fabric pins
  // ahead of the whole register.
  always_ff @(posedge clk) begin
    move_data <= head_data;
  end

  // Count discarded cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (discard) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
