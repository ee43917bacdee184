// Egress core

module egress_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         flush,
  input  logic         discard,
  input  logic         stop,
  input  logic         cell_in_valid,
  input  logic         cell_in_last,
  input  logic [287:0] cell_in_data,
  output logic         cell_in_ready,
  output logic [1:0]   egf_wen,
  output logic [13:0]  egf_waddr,
  output logic [255:0] egf_wdata,
  output logic [1:0]   egf_ren,
  output logic [13:0]  egf_raddr,
  input  logic [255:0] egf_rdata,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [4:0]   out_trib,
  output logic [5:0]   out_count,
  output logic [255:0] out_data,
  output logic         cell_drop,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  logic          flush_q;
  logic          hold;
  logic          cell_valid;
  logic          cell_release;
  logic [511:0]  cell_payload;
  logic [1:0]    run_last;
  logic [19:0]   run_trib;
  logic [15:0]   run_fill;
  logic [23:0]   run_offset;

  logic [127:0]  read_count;
  logic [63:0]   read_step;
  logic [127:0]  write_count;
  logic [255:0]  write_bytes;
  logic [1023:0] slot_fill;

  logic          space_ok;
  logic          reserve;
  logic          pick_valid;
  logic [4:0]    pick_trib;
  logic          pick_first;
  logic [4:0]    pick_base;
  logic [4:0]    pick_fill_a;
  logic [4:0]    pick_fill_b;
  logic          pick_bank_a;
  logic          pick_final;
  logic [5:0]    pick_count;

  logic          chunk_valid;
  logic [4:0]    chunk_trib;
  logic [5:0]    chunk_count;
  logic [255:0]  chunk_data;

  // Register the line reset once for the wide clear. The input stage and
  // the output valid take it directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  assign hold = stop | flush;

  egress_cell_input u_cell_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_n     (release_n),
    .flush         (flush),
    .discard       (discard),
    .cell_in_valid (cell_in_valid),
    .cell_in_last  (cell_in_last),
    .cell_in_data  (cell_in_data),
    .cell_in_ready (cell_in_ready),
    .cell_drop     (cell_drop),
    .cell_release  (cell_release),
    .cell_valid    (cell_valid),
    .cell_payload  (cell_payload),
    .run_last      (run_last),
    .run_trib      (run_trib),
    .run_fill      (run_fill),
    .run_offset    (run_offset),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  egress_slot_control #(
    .LANES (LANES)
  ) u_slot_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush_q),
    .cell_valid   (cell_valid),
    .cell_payload (cell_payload),
    .run_last     (run_last),
    .run_trib     (run_trib),
    .run_fill     (run_fill),
    .run_offset   (run_offset),
    .cell_release (cell_release),
    .read_count   (read_count),
    .read_step    (read_step),
    .write_count  (write_count),
    .write_bytes  (write_bytes),
    .slot_fill    (slot_fill),
    .egf_wen      (egf_wen),
    .egf_waddr    (egf_waddr),
    .egf_wdata    (egf_wdata)
  );

  egress_chunk_select u_chunk_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush_q),
    .stop        (stop),
    .write_count (write_count),
    .write_bytes (write_bytes),
    .slot_fill   (slot_fill),
    .space_ok    (space_ok),
    .read_count  (read_count),
    .read_step   (read_step),
    .reserve     (reserve),
    .egf_ren     (egf_ren),
    .egf_raddr   (egf_raddr),
    .pick_valid  (pick_valid),
    .pick_trib   (pick_trib),
    .pick_first  (pick_first),
    .pick_base   (pick_base),
    .pick_fill_a (pick_fill_a),
    .pick_fill_b (pick_fill_b),
    .pick_bank_a (pick_bank_a),
    .pick_final  (pick_final),
    .pick_count  (pick_count)
  );

  egress_chunk_merge u_chunk_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush_q),
    .pick_valid  (pick_valid),
    .pick_trib   (pick_trib),
    .pick_first  (pick_first),
    .pick_base   (pick_base),
    .pick_fill_a (pick_fill_a),
    .pick_fill_b (pick_fill_b),
    .pick_bank_a (pick_bank_a),
    .pick_final  (pick_final),
    .pick_count  (pick_count),
    .egf_rdata   (egf_rdata),
    .chunk_valid (chunk_valid),
    .chunk_trib  (chunk_trib),
    .chunk_count (chunk_count),
    .chunk_data  (chunk_data)
  );

  egress_chunk_queue u_chunk_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush_q),
    .hold        (hold),
    .reserve     (reserve),
    .space_ok    (space_ok),
    .chunk_valid (chunk_valid),
    .chunk_trib  (chunk_trib),
    .chunk_count (chunk_count),
    .chunk_data  (chunk_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_trib    (out_trib),
    .out_count   (out_count),
    .out_data    (out_data)
  );

endmodule
