// Ingress cell scheduler of one plane

module cell_scheduler #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic [1:0]   cell_out_valid,
  input  logic [1:0]   cell_out_last,
  input  logic [575:0] cell_out_data,
  output logic [1:0]   cell_out_ready,
  output logic         fab_out_valid,
  output logic [575:0] fab_out_data,
  input  logic         fab_out_ready
);

  logic [1:0]   cell_valid;
  logic [575:0] cell_data [2];
  logic [1:0]   cell_pop;
  logic         pick;
  logic         last_served;
  logic         out_take;
  logic         out_load;
  logic         valid_q;
  logic [575:0] data_q;
  logic [575:0] picked;
  logic [2:0]   source;

  // Cell buffers of the plane's two ports
  cell_assembly u_assembly0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .release_n  (release_n),
    .beat_valid (cell_out_valid[0]),
    .beat_last  (cell_out_last[0]),
    .beat_data  (cell_out_data[287:0]),
    .beat_ready (cell_out_ready[0]),
    .cell_valid (cell_valid[0]),
    .cell_data  (cell_data[0]),
    .cell_pop   (cell_pop[0])
  );

  cell_assembly u_assembly1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .release_n  (release_n),
    .beat_valid (cell_out_valid[1]),
    .beat_last  (cell_out_last[1]),
    .beat_data  (cell_out_data[575:288]),
    .beat_ready (cell_out_ready[1]),
    .cell_valid (cell_valid[1]),
    .cell_data  (cell_data[1]),
    .cell_pop   (cell_pop[1])
  );

  // Round robin, the port not served last wins a tie
  assign pick = (cell_valid == 2'b11) ? ~last_served : cell_valid[1];

  // The output register takes a cell when it is empty or its cell leaves.
  // fab_out_ready arrives late in the cycle, so it reaches only this one OR
  // ahead of the enable tree and the pop.
  assign out_take = ~valid_q | fab_out_ready;
  assign out_load = out_take & (cell_valid != 2'b00);
  assign cell_pop[0] = out_load & ~pick;
  assign cell_pop[1] = out_load & pick;

  // Stamp the source port
  assign source = {PLANE[1:0], pick};
  assign picked = {cell_data[pick][575:7], source, cell_data[pick][3:0]};

  // Output register
  always_ff @(posedge clk) begin
    if (out_take) begin
      data_q <= picked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_served <= 1'b1;
    end else begin
      if (out_take) begin
        valid_q <= cell_valid != 2'b00;
      end
      if (out_load) begin
        last_served <= pick;
      end
    end
  end

  assign fab_out_valid = valid_q;
  assign fab_out_data = data_q;

endmodule
