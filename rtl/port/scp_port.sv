// Port partition

module scp_port #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         line_a_clk,
  input  logic         line_b_clk,
  input  logic         core_rst_n,
  input  logic         line_rst_n,
  input  logic         fr_in_valid,
  output logic         fr_in_ready,
  input  logic [4:0]   fr_in_trib,
  input  logic [5:0]   fr_in_count,
  input  logic [255:0] fr_in_data,
  output logic         fr_out_valid,
  input  logic         fr_out_ready,
  output logic [4:0]   fr_out_trib,
  output logic [5:0]   fr_out_count,
  output logic [255:0] fr_out_data,
  output logic         rate_sel,
  input  logic         rate_ack,
  output logic         stg_wen,
  output logic [6:0]   stg_waddr,
  output logic [255:0] stg_wdata,
  output logic         stg_ren,
  output logic [6:0]   stg_raddr,
  input  logic [255:0] stg_rdata,
  output logic [1:0]   egf_wen,
  output logic [13:0]  egf_waddr,
  output logic [255:0] egf_wdata,
  output logic [1:0]   egf_ren,
  output logic [13:0]  egf_raddr,
  input  logic [255:0] egf_rdata,
  output logic         cell_out_valid,
  output logic         cell_out_last,
  output logic [287:0] cell_out_data,
  input  logic         cell_out_ready,
  input  logic         cell_in_valid,
  input  logic         cell_in_last,
  input  logic [287:0] cell_in_data,
  output logic         cell_in_ready,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [8:0]   cfg_data,
  output logic         cfg_ready,
  output logic [15:0]  stat_chunk_drops,
  output logic [15:0]  stat_cell_drops,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         line_clk;
  logic         core_reset_n;
  logic         core_release_n;
  logic         line_reset_core_n;
  logic         line_reset_n;
  logic         line_release_n;
  logic         line_clock_running;
  logic         select_a;
  logic         select_b;
  logic         gate_a_open;
  logic         gate_b_open;
  logic         line_open;
  logic         line_open_seen;
  logic         line_idle;
  logic         ingress_empty;
  logic         egress_empty;
  logic         egress_stop;
  logic         egress_discard;
  logic         flush;
  logic         in_valid;
  logic         in_ready;
  logic [4:0]   in_trib;
  logic [5:0]   in_count;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [4:0]   out_trib;
  logic [5:0]   out_count;
  logic [255:0] out_data;
  logic [31:0]  map_valid;
  logic [95:0]  map_dest;
  logic [159:0] map_etrib;
  logic [255:0] dest_members;
  logic [31:0]  trib_hold;
  logic [31:0]  trib_staged;
  logic         chunk_drop;
  logic         cell_drop;
  logic         mux_scan;
  logic         framer_scan;
  logic         control_scan;
  logic         ingress_scan;
  logic         egress_scan;
  logic         reset_scan_tail;

  // Line clock mux
  line_clock_mux u_line_clock_mux (
    .core_clk     (core_clk),
    .line_a_clk   (line_a_clk),
    .line_b_clk   (line_b_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (mux_scan),
    .select_a     (select_a),
    .select_b     (select_b),
    .line_clk     (line_clk),
    .gate_a_open  (gate_a_open),
    .gate_b_open  (gate_b_open),
    .running      (line_clock_running)
  );

  // Framer registers and crossing FIFOs
  framer_interface u_framer_interface (
    .line_clk       (line_clk),
    .line_reset_n   (line_reset_n),
    .line_release_n (line_release_n),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_release_n (core_release_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (mux_scan),
    .scan_out       (framer_scan),
    .fr_in_valid    (fr_in_valid),
    .fr_in_ready    (fr_in_ready),
    .fr_in_trib     (fr_in_trib),
    .fr_in_count    (fr_in_count),
    .fr_in_data     (fr_in_data),
    .fr_out_valid   (fr_out_valid),
    .fr_out_ready   (fr_out_ready),
    .fr_out_trib    (fr_out_trib),
    .fr_out_count   (fr_out_count),
    .fr_out_data    (fr_out_data),
    .line_open      (line_open),
    .line_open_seen (line_open_seen),
    .line_idle      (line_idle),
    .ingress_empty  (ingress_empty),
    .egress_empty   (egress_empty),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_trib        (in_trib),
    .in_count       (in_count),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_trib       (out_trib),
    .out_count      (out_count),
    .out_data       (out_data)
  );

  // Reset synchronizers
  // They close the RTL scan segment, which runs from scan_in[0] through the
  // line clock mux, the framer interface and the core handshakes. The
  // segment ends at reset_scan_tail, where the stitcher starts scan chain 0.
  port_reset u_port_reset (
    .core_clk           (core_clk),
    .line_clk           (line_clk),
    .core_rst_n         (core_rst_n),
    .line_rst_n         (line_rst_n),
    .line_clock_running (line_clock_running),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (egress_scan),
    .scan_out           (reset_scan_tail),
    .core_reset_n       (core_reset_n),
    .core_release_n     (core_release_n),
    .line_reset_core_n  (line_reset_core_n),
    .line_reset_n       (line_reset_n),
    .line_release_n     (line_release_n)
  );

  // Configuration, rate change and counters
  port_control u_port_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .release_n        (core_release_n),
    .line_reset_n     (line_reset_core_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .map_valid        (map_valid),
    .map_dest         (map_dest),
    .map_etrib        (map_etrib),
    .dest_members     (dest_members),
    .trib_hold        (trib_hold),
    .trib_staged      (trib_staged),
    .chunk_drop       (chunk_drop),
    .cell_drop        (cell_drop),
    .stat_chunk_drops (stat_chunk_drops),
    .stat_cell_drops  (stat_cell_drops),
    .select_a         (select_a),
    .select_b         (select_b),
    .gate_a_open      (gate_a_open),
    .gate_b_open      (gate_b_open),
    .rate_sel         (rate_sel),
    .rate_ack         (rate_ack),
    .line_open        (line_open),
    .line_open_seen   (line_open_seen),
    .line_idle        (line_idle),
    .ingress_empty    (ingress_empty),
    .egress_empty     (egress_empty),
    .egress_stop      (egress_stop),
    .egress_discard   (egress_discard),
    .scan_en          (scan_en),
    .scan_in          (framer_scan),
    .scan_out         (control_scan)
  );

  assign flush = ~line_reset_core_n;

  ingress_core #(
    .LANES (LANES)
  ) u_ingress_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .flush          (flush),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_trib        (in_trib),
    .in_count       (in_count),
    .in_data        (in_data),
    .map_valid      (map_valid),
    .map_dest       (map_dest),
    .map_etrib      (map_etrib),
    .dest_members   (dest_members),
    .trib_hold      (trib_hold),
    .trib_staged    (trib_staged),
    .chunk_drop     (chunk_drop),
    .stg_wen        (stg_wen),
    .stg_waddr      (stg_waddr),
    .stg_wdata      (stg_wdata),
    .stg_ren        (stg_ren),
    .stg_raddr      (stg_raddr),
    .stg_rdata      (stg_rdata),
    .cell_out_valid (cell_out_valid),
    .cell_out_last  (cell_out_last),
    .cell_out_data  (cell_out_data),
    .cell_out_ready (cell_out_ready),
    .scan_en        (scan_en),
    .scan_in        (control_scan),
    .scan_out       (ingress_scan)
  );

  egress_core #(
    .LANES (LANES)
  ) u_egress_core (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .release_n     (core_release_n),
    .flush         (flush),
    .discard       (egress_discard),
    .stop          (egress_stop),
    .cell_in_valid (cell_in_valid),
    .cell_in_last  (cell_in_last),
    .cell_in_data  (cell_in_data),
    .cell_in_ready (cell_in_ready),
    .egf_wen       (egf_wen),
    .egf_waddr     (egf_waddr),
    .egf_wdata     (egf_wdata),
    .egf_ren       (egf_ren),
    .egf_raddr     (egf_raddr),
    .egf_rdata     (egf_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_trib      (out_trib),
    .out_count     (out_count),
    .out_data      (out_data),
    .cell_drop     (cell_drop),
    .scan_en       (scan_en),
    .scan_in       (ingress_scan),
    .scan_out      (egress_scan)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
