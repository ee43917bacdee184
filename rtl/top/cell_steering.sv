// Egress cell steering of one plane

module cell_steering #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [9:0]   head_header,
  output logic         head_pop,
  input  logic [1:0]   queue_full,
  output logic [1:0]   queue_push,
  input  logic [1:0]   decoder_busy,
  output logic [1:0]   decoder_load,
  output logic [15:0]  drop_count
);

  logic [3:0] cell_type;
  logic [2:0] destination;
  logic       here;
  logic       data_cell;
  logic       config_cell;
  logic       discard;

  // Header fields
  assign cell_type = head_header[3:0];
  assign destination = head_header[9:7];
  assign here = destination[2:1] == PLANE[1:0];
  assign data_cell = head_valid & here & (cell_type == 4'd0);
  assign config_cell = head_valid & here & (cell_type == 4'd1);
  assign discard = head_valid & ~data_cell & ~config_cell;

  // Route to the queue or decoder of the addressed port
  assign queue_push[0] = data_cell & ~destination[0] & ~queue_full[0];
  assign queue_push[1] = data_cell & destination[0] & ~queue_full[1];
  assign decoder_load[0] = config_cell & ~destination[0] & ~decoder_busy[0];
  assign decoder_load[1] = config_cell & destination[0] & ~decoder_busy[1];
  assign head_pop = discard | (queue_push != 2'b00) | (decoder_load != 2'b00);

  // Count discarded cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (discard) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
