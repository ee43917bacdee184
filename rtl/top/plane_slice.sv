// Plane slice

module plane_slice #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         core_rst_n,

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

  // Status counters, 80 bits a plane: its ports' discard counters in address
  // order, then its own. Plane k adds its block at [80*k +: 80] and passes
  // on the blocks of the planes east of it.
  input  logic [31:0]  port_chunk_drops,
  input  logic [31:0]  port_cell_drops,
  input  logic [319:0] status_in,
  output logic [319:0] status_out,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  localparam int COPIES = 8;

  logic                rst_n;
  logic                release_n;
  logic                input_scan;
  logic                head_valid;
  logic [575:0]        head_data;
  logic [9:0]          head_header;
  logic                head_pop;
  logic [3:0]          queue_count;
  logic [6*COPIES-1:0] queue_load;
  logic [575:0]        move_data;
  logic [1:0]          decoder_busy;
  logic [1:0]          decoder_load;
  logic [15:0]         drop_count;

  // Reset of the slice, on the reset scan segment behind the fabric input's ready
  reset_sync u_reset (
    .clk        (clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (input_scan),
    .rst_n      (rst_n),
    .release_n  (release_n),
    .scan_out   (scan_out)
  );

  // Towards the fabric
  cell_scheduler #(
    .PLANE  (PLANE),
    .COPIES (COPIES)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_n      (release_n),
    .test_mode      (test_mode),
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
    .HEADER (10),
    .COPIES (COPIES)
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
    .out_pop    (head_pop),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (input_scan)
  );

  cell_steering #(
    .PLANE  (PLANE),
    .COPIES (COPIES)
  ) u_steering (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_header  (head_header),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .queue_count  (queue_count),
    .queue_load   (queue_load),
    .decoder_busy (decoder_busy),
    .decoder_load (decoder_load),
    .move_data    (move_data),
    .drop_count   (drop_count)
  );

  config_decoder u_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (decoder_load),
    .cell_data (move_data),
    .busy      (decoder_busy),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready)
  );

  cell_queue #(
    .COPIES (COPIES)
  ) u_queue0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .load          (queue_load[3*COPIES-1:0]),
    .load_data     (move_data),
    .count         (queue_count[1:0]),
    .cell_in_valid (cell_in_valid[0]),
    .cell_in_last  (cell_in_last[0]),
    .cell_in_data  (cell_in_data[287:0]),
    .cell_in_ready (cell_in_ready[0])
  );

  cell_queue #(
    .COPIES (COPIES)
  ) u_queue1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .load          (queue_load[6*COPIES-1:3*COPIES]),
    .load_data     (move_data),
    .count         (queue_count[3:2]),
    .cell_in_valid (cell_in_valid[1]),
    .cell_in_last  (cell_in_last[1]),
    .cell_in_data  (cell_in_data[575:288]),
    .cell_in_ready (cell_in_ready[1])
  );

  // Copy the counters into the status chain. The partitions' counters come
  // from the south and the chain runs west to the status block, so every
  // leg starts and ends at a flip-flop. The blocks of the planes to the
  // west are still empty here.
  for (genvar slot = 0; slot < 4; slot++) begin : g_status
    if (slot < PLANE) begin : g_west
      assign status_out[80*slot +: 80] = 80'd0;
    end else begin : g_copy
      logic [79:0] source;
      logic [79:0] copy_q;

      if (slot == PLANE) begin : g_own
        assign source = {drop_count, port_cell_drops[31:16], port_chunk_drops[31:16], port_cell_drops[15:0], port_chunk_drops[15:0]};
      end else begin : g_east
        assign source = status_in[80*slot +: 80];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy_q <= 80'd0;
        end else begin
          copy_q <= source;
        end
      end

      assign status_out[80*slot +: 80] = copy_q;
    end
  end

endmodule
