// Plane slice

module plane_slice #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,

  // Ingress cells of ports 2k and 2k+1, port 2k+j at [288*j +: 288]
  input  logic [1:0]   cell_out_valid,
  input  logic [1:0]   cell_out_last,
  input  logic [575:0] cell_out_data,
  output logic [1:0]   cell_out_ready,

  // Egress cells to ports 2k and 2k+1
  output logic [1:0]   cell_in_valid,
  output logic [1:0]   cell_in_last,
  output logic [575:0] cell_in_data,
  input  logic [1:0]   cell_in_ready,

  // Register writes to ports 2k and 2k+1
  output logic [1:0]   cfg_valid,
  output logic [11:0]  cfg_addr,
  output logic [17:0]  cfg_data,
  input  logic [1:0]   cfg_ready,

  // Fabric streams
  output logic         fab_out_valid,
  output logic [575:0] fab_out_data,
  input  logic         fab_out_ready,
  input  logic         fab_in_valid,
  input  logic [575:0] fab_in_data,
  output logic         fab_in_ready,

  output logic [15:0]  drop_count
);

  logic         head_valid;
  logic [575:0] head_data;
  logic [9:0]   head_header;
  logic         head_pop;
  logic [1:0]   queue_full;
  logic [1:0]   queue_push;
  logic [1:0]   decoder_busy;
  logic [1:0]   decoder_load;

  // Towards the fabric
  cell_scheduler #(
    .PLANE (PLANE)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_n      (release_n),
    .cell_out_valid (cell_out_valid),
    .cell_out_last  (cell_out_last),
    .cell_out_data  (cell_out_data),
    .cell_out_ready (cell_out_ready),
    .fab_out_valid  (fab_out_valid),
    .fab_out_data   (fab_out_data),
    .fab_out_ready  (fab_out_ready)
  );

  // From the fabric
  skid_buffer #(
    .WIDTH  (576),
    .HEADER (10)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .release_n  (release_n),
    .in_valid   (fab_in_valid),
    .in_data    (fab_in_data),
    .in_ready   (fab_in_ready),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_header (head_header),
    .out_pop    (head_pop)
  );

  cell_steering #(
    .PLANE (PLANE)
  ) u_steering (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_header  (head_header),
    .head_pop     (head_pop),
    .queue_full   (queue_full),
    .queue_push   (queue_push),
    .decoder_busy (decoder_busy),
    .decoder_load (decoder_load),
    .drop_count   (drop_count)
  );

  config_decoder u_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (decoder_load),
    .head_data (head_data),
    .busy      (decoder_busy),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready)
  );

  cell_queue u_queue0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (queue_push[0]),
    .push_data     (head_data),
    .full          (queue_full[0]),
    .cell_in_valid (cell_in_valid[0]),
    .cell_in_last  (cell_in_last[0]),
    .cell_in_data  (cell_in_data[287:0]),
    .cell_in_ready (cell_in_ready[0])
  );

  cell_queue u_queue1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (queue_push[1]),
    .push_data     (head_data),
    .full          (queue_full[1]),
    .cell_in_valid (cell_in_valid[1]),
    .cell_in_last  (cell_in_last[1]),
    .cell_in_data  (cell_in_data[575:288]),
    .cell_in_ready (cell_in_ready[1])
  );

endmodule
