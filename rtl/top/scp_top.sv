// Shared-cell packer top level

module scp_top (
  // Core clock and reset
  input  logic           core_clk,
  input  logic           core_rst_n,

  // Framer port 0
  input  logic           line_a_clk_0,
  input  logic           line_b_clk_0,
  input  logic           line_rst_n_0,
  input  logic           fr0_in_valid,
  output logic           fr0_in_ready,
  input  logic [4:0]     fr0_in_trib,
  input  logic [5:0]     fr0_in_count,
  input  logic [255:0]   fr0_in_data,
  output logic           fr0_out_valid,
  input  logic           fr0_out_ready,
  output logic [4:0]     fr0_out_trib,
  output logic [5:0]     fr0_out_count,
  output logic [255:0]   fr0_out_data,
  output logic           rate_sel_0,
  input  logic           rate_ack_0,

  // Framer port 1
  input  logic           line_a_clk_1,
  input  logic           line_b_clk_1,
  input  logic           line_rst_n_1,
  input  logic           fr1_in_valid,
  output logic           fr1_in_ready,
  input  logic [4:0]     fr1_in_trib,
  input  logic [5:0]     fr1_in_count,
  input  logic [255:0]   fr1_in_data,
  output logic           fr1_out_valid,
  input  logic           fr1_out_ready,
  output logic [4:0]     fr1_out_trib,
  output logic [5:0]     fr1_out_count,
  output logic [255:0]   fr1_out_data,
  output logic           rate_sel_1,
  input  logic           rate_ack_1,

  // Framer port 2
  input  logic           line_a_clk_2,
  input  logic           line_b_clk_2,
  input  logic           line_rst_n_2,
  input  logic           fr2_in_valid,
  output logic           fr2_in_ready,
  input  logic [4:0]     fr2_in_trib,
  input  logic [5:0]     fr2_in_count,
  input  logic [255:0]   fr2_in_data,
  output logic           fr2_out_valid,
  input  logic           fr2_out_ready,
  output logic [4:0]     fr2_out_trib,
  output logic [5:0]     fr2_out_count,
  output logic [255:0]   fr2_out_data,
  output logic           rate_sel_2,
  input  logic           rate_ack_2,

  // Framer port 3
  input  logic           line_a_clk_3,
  input  logic           line_b_clk_3,
  input  logic           line_rst_n_3,
  input  logic           fr3_in_valid,
  output logic           fr3_in_ready,
  input  logic [4:0]     fr3_in_trib,
  input  logic [5:0]     fr3_in_count,
  input  logic [255:0]   fr3_in_data,
  output logic           fr3_out_valid,
  input  logic           fr3_out_ready,
  output logic [4:0]     fr3_out_trib,
  output logic [5:0]     fr3_out_count,
  output logic [255:0]   fr3_out_data,
  output logic           rate_sel_3,
  input  logic           rate_ack_3,

  // Framer port 4
  input  logic           line_a_clk_4,
  input  logic           line_b_clk_4,
  input  logic           line_rst_n_4,
  input  logic           fr4_in_valid,
  output logic           fr4_in_ready,
  input  logic [4:0]     fr4_in_trib,
  input  logic [5:0]     fr4_in_count,
  input  logic [255:0]   fr4_in_data,
  output logic           fr4_out_valid,
  input  logic           fr4_out_ready,
  output logic [4:0]     fr4_out_trib,
  output logic [5:0]     fr4_out_count,
  output logic [255:0]   fr4_out_data,
  output logic           rate_sel_4,
  input  logic           rate_ack_4,

  // Framer port 5
  input  logic           line_a_clk_5,
  input  logic           line_b_clk_5,
  input  logic           line_rst_n_5,
  input  logic           fr5_in_valid,
  output logic           fr5_in_ready,
  input  logic [4:0]     fr5_in_trib,
  input  logic [5:0]     fr5_in_count,
  input  logic [255:0]   fr5_in_data,
  output logic           fr5_out_valid,
  input  logic           fr5_out_ready,
  output logic [4:0]     fr5_out_trib,
  output logic [5:0]     fr5_out_count,
  output logic [255:0]   fr5_out_data,
  output logic           rate_sel_5,
  input  logic           rate_ack_5,

  // Framer port 6
  input  logic           line_a_clk_6,
  input  logic           line_b_clk_6,
  input  logic           line_rst_n_6,
  input  logic           fr6_in_valid,
  output logic           fr6_in_ready,
  input  logic [4:0]     fr6_in_trib,
  input  logic [5:0]     fr6_in_count,
  input  logic [255:0]   fr6_in_data,
  output logic           fr6_out_valid,
  input  logic           fr6_out_ready,
  output logic [4:0]     fr6_out_trib,
  output logic [5:0]     fr6_out_count,
  output logic [255:0]   fr6_out_data,
  output logic           rate_sel_6,
  input  logic           rate_ack_6,

  // Framer port 7
  input  logic           line_a_clk_7,
  input  logic           line_b_clk_7,
  input  logic           line_rst_n_7,
  input  logic           fr7_in_valid,
  output logic           fr7_in_ready,
  input  logic [4:0]     fr7_in_trib,
  input  logic [5:0]     fr7_in_count,
  input  logic [255:0]   fr7_in_data,
  output logic           fr7_out_valid,
  input  logic           fr7_out_ready,
  output logic [4:0]     fr7_out_trib,
  output logic [5:0]     fr7_out_count,
  output logic [255:0]   fr7_out_data,
  output logic           rate_sel_7,
  input  logic           rate_ack_7,

  // Fabric plane 0
  output logic           fab0_out_valid,
  input  logic           fab0_out_ready,
  output logic [575:0]   fab0_out_data,
  input  logic           fab0_in_valid,
  output logic           fab0_in_ready,
  input  logic [575:0]   fab0_in_data,

  // Fabric plane 1
  output logic           fab1_out_valid,
  input  logic           fab1_out_ready,
  output logic [575:0]   fab1_out_data,
  input  logic           fab1_in_valid,
  output logic           fab1_in_ready,
  input  logic [575:0]   fab1_in_data,

  // Fabric plane 2
  output logic           fab2_out_valid,
  input  logic           fab2_out_ready,
  output logic [575:0]   fab2_out_data,
  input  logic           fab2_in_valid,
  output logic           fab2_in_ready,
  input  logic [575:0]   fab2_in_data,

  // Fabric plane 3
  output logic           fab3_out_valid,
  input  logic           fab3_out_ready,
  output logic [575:0]   fab3_out_data,
  input  logic           fab3_in_valid,
  output logic           fab3_in_ready,
  input  logic [575:0]   fab3_in_data,

  // Status
  input  logic [4:0]     stat_addr,
  output logic [15:0]    stat_data,

  // Test
  input  logic           scan_clk,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic              clock;
  logic [3:0]        reset_scan;
  logic              reset_scan_tail;
  logic [7:0]        stg_wen;
  logic [55:0]       stg_waddr;
  logic [2047:0]     stg_wdata;
  logic [7:0]        stg_ren;
  logic [55:0]       stg_raddr;
  logic [2047:0]     stg_rdata;
  logic [15:0]       egf_wen;
  logic [111:0]      egf_waddr;
  logic [2047:0]     egf_wdata;
  logic [15:0]       egf_ren;
  logic [111:0]      egf_raddr;
  logic [2047:0]     egf_rdata;
  logic [7:0]        cell_out_valid;
  logic [7:0]        cell_out_last;
  logic [2303:0]     cell_out_data;
  logic [7:0]        cell_out_ready;
  logic [7:0]        cell_in_valid;
  logic [7:0]        cell_in_last;
  logic [2303:0]     cell_in_data;
  logic [7:0]        cell_in_ready;
  logic [7:0]        cfg_valid;
  logic [47:0]       cfg_addr;
  logic [71:0]       cfg_data;
  logic [7:0]        cfg_ready;
  logic [127:0]      chunk_drops;
  logic [127:0]      cell_drops;
  logic [319:0]      status_chain [4];
  logic [31:0]       port_scan_in;
  logic [31:0]       port_scan_out;

  // Core clock root, scan_clk in test mode
  clock_select u_clock_root (
    .clk       (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clock)
  );

  // Partition scan chains 2j and 2j+1 of partition p in series on top chain 2p+j
  assign port_scan_in[0] = scan_in[0];
  assign port_scan_in[1] = port_scan_out[0];
  assign port_scan_in[2] = scan_in[1];
  assign port_scan_in[3] = port_scan_out[2];
  assign scan_out[0] = port_scan_out[1];
  assign scan_out[1] = port_scan_out[3];
  assign port_scan_in[4] = scan_in[2];
  assign port_scan_in[5] = port_scan_out[4];
  assign port_scan_in[6] = scan_in[3];
  assign port_scan_in[7] = port_scan_out[6];
  assign scan_out[2] = port_scan_out[5];
  assign scan_out[3] = port_scan_out[7];
  assign port_scan_in[8] = scan_in[4];
  assign port_scan_in[9] = port_scan_out[8];
  assign port_scan_in[10] = scan_in[5];
  assign port_scan_in[11] = port_scan_out[10];
  assign scan_out[4] = port_scan_out[9];
  assign scan_out[5] = port_scan_out[11];
  assign port_scan_in[12] = scan_in[6];
  assign port_scan_in[13] = port_scan_out[12];
  assign port_scan_in[14] = scan_in[7];
  assign port_scan_in[15] = port_scan_out[14];
  assign scan_out[6] = port_scan_out[13];
  assign scan_out[7] = port_scan_out[15];
  assign port_scan_in[16] = scan_in[8];
  assign port_scan_in[17] = port_scan_out[16];
  assign port_scan_in[18] = scan_in[9];
  assign port_scan_in[19] = port_scan_out[18];
  assign scan_out[8] = port_scan_out[17];
  assign scan_out[9] = port_scan_out[19];
  assign port_scan_in[20] = scan_in[10];
  assign port_scan_in[21] = port_scan_out[20];
  assign port_scan_in[22] = scan_in[11];
  assign port_scan_in[23] = port_scan_out[22];
  assign scan_out[10] = port_scan_out[21];
  assign scan_out[11] = port_scan_out[23];
  assign port_scan_in[24] = scan_in[12];
  assign port_scan_in[25] = port_scan_out[24];
  assign port_scan_in[26] = scan_in[13];
  assign port_scan_in[27] = port_scan_out[26];
  assign scan_out[12] = port_scan_out[25];
  assign scan_out[13] = port_scan_out[27];
  assign port_scan_in[28] = scan_in[14];
  assign port_scan_in[29] = port_scan_out[28];
  assign port_scan_in[30] = scan_in[15];
  assign port_scan_in[31] = port_scan_out[30];
  assign scan_out[14] = port_scan_out[29];
  assign scan_out[15] = port_scan_out[31];

  // Port partitions
  scp_port u_port0 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_0),
    .line_b_clk       (line_b_clk_0),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_0),
    .fr_in_valid      (fr0_in_valid),
    .fr_in_ready      (fr0_in_ready),
    .fr_in_trib       (fr0_in_trib),
    .fr_in_count      (fr0_in_count),
    .fr_in_data       (fr0_in_data),
    .fr_out_valid     (fr0_out_valid),
    .fr_out_ready     (fr0_out_ready),
    .fr_out_trib      (fr0_out_trib),
    .fr_out_count     (fr0_out_count),
    .fr_out_data      (fr0_out_data),
    .rate_sel         (rate_sel_0),
    .rate_ack         (rate_ack_0),
    .stg_wen          (stg_wen[0]),
    .stg_waddr        (stg_waddr[6:0]),
    .stg_wdata        (stg_wdata[255:0]),
    .stg_ren          (stg_ren[0]),
    .stg_raddr        (stg_raddr[6:0]),
    .stg_rdata        (stg_rdata[255:0]),
    .egf_wen          (egf_wen[1:0]),
    .egf_waddr        (egf_waddr[13:0]),
    .egf_wdata        (egf_wdata[255:0]),
    .egf_ren          (egf_ren[1:0]),
    .egf_raddr        (egf_raddr[13:0]),
    .egf_rdata        (egf_rdata[255:0]),
    .cell_out_valid   (cell_out_valid[0]),
    .cell_out_last    (cell_out_last[0]),
    .cell_out_data    (cell_out_data[287:0]),
    .cell_out_ready   (cell_out_ready[0]),
    .cell_in_valid    (cell_in_valid[0]),
    .cell_in_last     (cell_in_last[0]),
    .cell_in_data     (cell_in_data[287:0]),
    .cell_in_ready    (cell_in_ready[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_addr         (cfg_addr[5:0]),
    .cfg_data         (cfg_data[8:0]),
    .cfg_ready        (cfg_ready[0]),
    .stat_chunk_drops (chunk_drops[15:0]),
    .stat_cell_drops  (cell_drops[15:0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[3:0]),
    .scan_out         (port_scan_out[3:0])
  );

  scp_port u_port1 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_1),
    .line_b_clk       (line_b_clk_1),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_1),
    .fr_in_valid      (fr1_in_valid),
    .fr_in_ready      (fr1_in_ready),
    .fr_in_trib       (fr1_in_trib),
    .fr_in_count      (fr1_in_count),
    .fr_in_data       (fr1_in_data),
    .fr_out_valid     (fr1_out_valid),
    .fr_out_ready     (fr1_out_ready),
    .fr_out_trib      (fr1_out_trib),
    .fr_out_count     (fr1_out_count),
    .fr_out_data      (fr1_out_data),
    .rate_sel         (rate_sel_1),
    .rate_ack         (rate_ack_1),
    .stg_wen          (stg_wen[1]),
    .stg_waddr        (stg_waddr[13:7]),
    .stg_wdata        (stg_wdata[511:256]),
    .stg_ren          (stg_ren[1]),
    .stg_raddr        (stg_raddr[13:7]),
    .stg_rdata        (stg_rdata[511:256]),
    .egf_wen          (egf_wen[3:2]),
    .egf_waddr        (egf_waddr[27:14]),
    .egf_wdata        (egf_wdata[511:256]),
    .egf_ren          (egf_ren[3:2]),
    .egf_raddr        (egf_raddr[27:14]),
    .egf_rdata        (egf_rdata[511:256]),
    .cell_out_valid   (cell_out_valid[1]),
    .cell_out_last    (cell_out_last[1]),
    .cell_out_data    (cell_out_data[575:288]),
    .cell_out_ready   (cell_out_ready[1]),
    .cell_in_valid    (cell_in_valid[1]),
    .cell_in_last     (cell_in_last[1]),
    .cell_in_data     (cell_in_data[575:288]),
    .cell_in_ready    (cell_in_ready[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_addr         (cfg_addr[11:6]),
    .cfg_data         (cfg_data[17:9]),
    .cfg_ready        (cfg_ready[1]),
    .stat_chunk_drops (chunk_drops[31:16]),
    .stat_cell_drops  (cell_drops[31:16]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[7:4]),
    .scan_out         (port_scan_out[7:4])
  );

  scp_port u_port2 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_2),
    .line_b_clk       (line_b_clk_2),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_2),
    .fr_in_valid      (fr2_in_valid),
    .fr_in_ready      (fr2_in_ready),
    .fr_in_trib       (fr2_in_trib),
    .fr_in_count      (fr2_in_count),
    .fr_in_data       (fr2_in_data),
    .fr_out_valid     (fr2_out_valid),
    .fr_out_ready     (fr2_out_ready),
    .fr_out_trib      (fr2_out_trib),
    .fr_out_count     (fr2_out_count),
    .fr_out_data      (fr2_out_data),
    .rate_sel         (rate_sel_2),
    .rate_ack         (rate_ack_2),
    .stg_wen          (stg_wen[2]),
    .stg_waddr        (stg_waddr[20:14]),
    .stg_wdata        (stg_wdata[767:512]),
    .stg_ren          (stg_ren[2]),
    .stg_raddr        (stg_raddr[20:14]),
    .stg_rdata        (stg_rdata[767:512]),
    .egf_wen          (egf_wen[5:4]),
    .egf_waddr        (egf_waddr[41:28]),
    .egf_wdata        (egf_wdata[767:512]),
    .egf_ren          (egf_ren[5:4]),
    .egf_raddr        (egf_raddr[41:28]),
    .egf_rdata        (egf_rdata[767:512]),
    .cell_out_valid   (cell_out_valid[2]),
    .cell_out_last    (cell_out_last[2]),
    .cell_out_data    (cell_out_data[863:576]),
    .cell_out_ready   (cell_out_ready[2]),
    .cell_in_valid    (cell_in_valid[2]),
    .cell_in_last     (cell_in_last[2]),
    .cell_in_data     (cell_in_data[863:576]),
    .cell_in_ready    (cell_in_ready[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_addr         (cfg_addr[17:12]),
    .cfg_data         (cfg_data[26:18]),
    .cfg_ready        (cfg_ready[2]),
    .stat_chunk_drops (chunk_drops[47:32]),
    .stat_cell_drops  (cell_drops[47:32]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[11:8]),
    .scan_out         (port_scan_out[11:8])
  );

  scp_port u_port3 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_3),
    .line_b_clk       (line_b_clk_3),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_3),
    .fr_in_valid      (fr3_in_valid),
    .fr_in_ready      (fr3_in_ready),
    .fr_in_trib       (fr3_in_trib),
    .fr_in_count      (fr3_in_count),
    .fr_in_data       (fr3_in_data),
    .fr_out_valid     (fr3_out_valid),
    .fr_out_ready     (fr3_out_ready),
    .fr_out_trib      (fr3_out_trib),
    .fr_out_count     (fr3_out_count),
    .fr_out_data      (fr3_out_data),
    .rate_sel         (rate_sel_3),
    .rate_ack         (rate_ack_3),
    .stg_wen          (stg_wen[3]),
    .stg_waddr        (stg_waddr[27:21]),
    .stg_wdata        (stg_wdata[1023:768]),
    .stg_ren          (stg_ren[3]),
    .stg_raddr        (stg_raddr[27:21]),
    .stg_rdata        (stg_rdata[1023:768]),
    .egf_wen          (egf_wen[7:6]),
    .egf_waddr        (egf_waddr[55:42]),
    .egf_wdata        (egf_wdata[1023:768]),
    .egf_ren          (egf_ren[7:6]),
    .egf_raddr        (egf_raddr[55:42]),
    .egf_rdata        (egf_rdata[1023:768]),
    .cell_out_valid   (cell_out_valid[3]),
    .cell_out_last    (cell_out_last[3]),
    .cell_out_data    (cell_out_data[1151:864]),
    .cell_out_ready   (cell_out_ready[3]),
    .cell_in_valid    (cell_in_valid[3]),
    .cell_in_last     (cell_in_last[3]),
    .cell_in_data     (cell_in_data[1151:864]),
    .cell_in_ready    (cell_in_ready[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_addr         (cfg_addr[23:18]),
    .cfg_data         (cfg_data[35:27]),
    .cfg_ready        (cfg_ready[3]),
    .stat_chunk_drops (chunk_drops[63:48]),
    .stat_cell_drops  (cell_drops[63:48]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[15:12]),
    .scan_out         (port_scan_out[15:12])
  );

  scp_port u_port4 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_4),
    .line_b_clk       (line_b_clk_4),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_4),
    .fr_in_valid      (fr4_in_valid),
    .fr_in_ready      (fr4_in_ready),
    .fr_in_trib       (fr4_in_trib),
    .fr_in_count      (fr4_in_count),
    .fr_in_data       (fr4_in_data),
    .fr_out_valid     (fr4_out_valid),
    .fr_out_ready     (fr4_out_ready),
    .fr_out_trib      (fr4_out_trib),
    .fr_out_count     (fr4_out_count),
    .fr_out_data      (fr4_out_data),
    .rate_sel         (rate_sel_4),
    .rate_ack         (rate_ack_4),
    .stg_wen          (stg_wen[4]),
    .stg_waddr        (stg_waddr[34:28]),
    .stg_wdata        (stg_wdata[1279:1024]),
    .stg_ren          (stg_ren[4]),
    .stg_raddr        (stg_raddr[34:28]),
    .stg_rdata        (stg_rdata[1279:1024]),
    .egf_wen          (egf_wen[9:8]),
    .egf_waddr        (egf_waddr[69:56]),
    .egf_wdata        (egf_wdata[1279:1024]),
    .egf_ren          (egf_ren[9:8]),
    .egf_raddr        (egf_raddr[69:56]),
    .egf_rdata        (egf_rdata[1279:1024]),
    .cell_out_valid   (cell_out_valid[4]),
    .cell_out_last    (cell_out_last[4]),
    .cell_out_data    (cell_out_data[1439:1152]),
    .cell_out_ready   (cell_out_ready[4]),
    .cell_in_valid    (cell_in_valid[4]),
    .cell_in_last     (cell_in_last[4]),
    .cell_in_data     (cell_in_data[1439:1152]),
    .cell_in_ready    (cell_in_ready[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_addr         (cfg_addr[29:24]),
    .cfg_data         (cfg_data[44:36]),
    .cfg_ready        (cfg_ready[4]),
    .stat_chunk_drops (chunk_drops[79:64]),
    .stat_cell_drops  (cell_drops[79:64]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[19:16]),
    .scan_out         (port_scan_out[19:16])
  );

  scp_port u_port5 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_5),
    .line_b_clk       (line_b_clk_5),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_5),
    .fr_in_valid      (fr5_in_valid),
    .fr_in_ready      (fr5_in_ready),
    .fr_in_trib       (fr5_in_trib),
    .fr_in_count      (fr5_in_count),
    .fr_in_data       (fr5_in_data),
    .fr_out_valid     (fr5_out_valid),
    .fr_out_ready     (fr5_out_ready),
    .fr_out_trib      (fr5_out_trib),
    .fr_out_count     (fr5_out_count),
    .fr_out_data      (fr5_out_data),
    .rate_sel         (rate_sel_5),
    .rate_ack         (rate_ack_5),
    .stg_wen          (stg_wen[5]),
    .stg_waddr        (stg_waddr[41:35]),
    .stg_wdata        (stg_wdata[1535:1280]),
    .stg_ren          (stg_ren[5]),
    .stg_raddr        (stg_raddr[41:35]),
    .stg_rdata        (stg_rdata[1535:1280]),
    .egf_wen          (egf_wen[11:10]),
    .egf_waddr        (egf_waddr[83:70]),
    .egf_wdata        (egf_wdata[1535:1280]),
    .egf_ren          (egf_ren[11:10]),
    .egf_raddr        (egf_raddr[83:70]),
    .egf_rdata        (egf_rdata[1535:1280]),
    .cell_out_valid   (cell_out_valid[5]),
    .cell_out_last    (cell_out_last[5]),
    .cell_out_data    (cell_out_data[1727:1440]),
    .cell_out_ready   (cell_out_ready[5]),
    .cell_in_valid    (cell_in_valid[5]),
    .cell_in_last     (cell_in_last[5]),
    .cell_in_data     (cell_in_data[1727:1440]),
    .cell_in_ready    (cell_in_ready[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_addr         (cfg_addr[35:30]),
    .cfg_data         (cfg_data[53:45]),
    .cfg_ready        (cfg_ready[5]),
    .stat_chunk_drops (chunk_drops[95:80]),
    .stat_cell_drops  (cell_drops[95:80]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[23:20]),
    .scan_out         (port_scan_out[23:20])
  );

  scp_port u_port6 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_6),
    .line_b_clk       (line_b_clk_6),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_6),
    .fr_in_valid      (fr6_in_valid),
    .fr_in_ready      (fr6_in_ready),
    .fr_in_trib       (fr6_in_trib),
    .fr_in_count      (fr6_in_count),
    .fr_in_data       (fr6_in_data),
    .fr_out_valid     (fr6_out_valid),
    .fr_out_ready     (fr6_out_ready),
    .fr_out_trib      (fr6_out_trib),
    .fr_out_count     (fr6_out_count),
    .fr_out_data      (fr6_out_data),
    .rate_sel         (rate_sel_6),
    .rate_ack         (rate_ack_6),
    .stg_wen          (stg_wen[6]),
    .stg_waddr        (stg_waddr[48:42]),
    .stg_wdata        (stg_wdata[1791:1536]),
    .stg_ren          (stg_ren[6]),
    .stg_raddr        (stg_raddr[48:42]),
    .stg_rdata        (stg_rdata[1791:1536]),
    .egf_wen          (egf_wen[13:12]),
    .egf_waddr        (egf_waddr[97:84]),
    .egf_wdata        (egf_wdata[1791:1536]),
    .egf_ren          (egf_ren[13:12]),
    .egf_raddr        (egf_raddr[97:84]),
    .egf_rdata        (egf_rdata[1791:1536]),
    .cell_out_valid   (cell_out_valid[6]),
    .cell_out_last    (cell_out_last[6]),
    .cell_out_data    (cell_out_data[2015:1728]),
    .cell_out_ready   (cell_out_ready[6]),
    .cell_in_valid    (cell_in_valid[6]),
    .cell_in_last     (cell_in_last[6]),
    .cell_in_data     (cell_in_data[2015:1728]),
    .cell_in_ready    (cell_in_ready[6]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_addr         (cfg_addr[41:36]),
    .cfg_data         (cfg_data[62:54]),
    .cfg_ready        (cfg_ready[6]),
    .stat_chunk_drops (chunk_drops[111:96]),
    .stat_cell_drops  (cell_drops[111:96]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[27:24]),
    .scan_out         (port_scan_out[27:24])
  );

  scp_port u_port7 (
    .core_clk         (clock),
    .line_a_clk       (line_a_clk_7),
    .line_b_clk       (line_b_clk_7),
    .core_rst_n       (core_rst_n),
    .line_rst_n       (line_rst_n_7),
    .fr_in_valid      (fr7_in_valid),
    .fr_in_ready      (fr7_in_ready),
    .fr_in_trib       (fr7_in_trib),
    .fr_in_count      (fr7_in_count),
    .fr_in_data       (fr7_in_data),
    .fr_out_valid     (fr7_out_valid),
    .fr_out_ready     (fr7_out_ready),
    .fr_out_trib      (fr7_out_trib),
    .fr_out_count     (fr7_out_count),
    .fr_out_data      (fr7_out_data),
    .rate_sel         (rate_sel_7),
    .rate_ack         (rate_ack_7),
    .stg_wen          (stg_wen[7]),
    .stg_waddr        (stg_waddr[55:49]),
    .stg_wdata        (stg_wdata[2047:1792]),
    .stg_ren          (stg_ren[7]),
    .stg_raddr        (stg_raddr[55:49]),
    .stg_rdata        (stg_rdata[2047:1792]),
    .egf_wen          (egf_wen[15:14]),
    .egf_waddr        (egf_waddr[111:98]),
    .egf_wdata        (egf_wdata[2047:1792]),
    .egf_ren          (egf_ren[15:14]),
    .egf_raddr        (egf_raddr[111:98]),
    .egf_rdata        (egf_rdata[2047:1792]),
    .cell_out_valid   (cell_out_valid[7]),
    .cell_out_last    (cell_out_last[7]),
    .cell_out_data    (cell_out_data[2303:2016]),
    .cell_out_ready   (cell_out_ready[7]),
    .cell_in_valid    (cell_in_valid[7]),
    .cell_in_last     (cell_in_last[7]),
    .cell_in_data     (cell_in_data[2303:2016]),
    .cell_in_ready    (cell_in_ready[7]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_addr         (cfg_addr[47:42]),
    .cfg_data         (cfg_data[71:63]),
    .cfg_ready        (cfg_ready[7]),
    .stat_chunk_drops (chunk_drops[127:112]),
    .stat_cell_drops  (cell_drops[127:112]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_in[31:28]),
    .scan_out         (port_scan_out[31:28])
  );

  // Staging and egress memories, straight wires to the partition pins
  port_memory u_mem0 (
    .clk       (clock),
    .stg_wen   (stg_wen[0]),
    .stg_waddr (stg_waddr[6:0]),
    .stg_wdata (stg_wdata[255:0]),
    .stg_ren   (stg_ren[0]),
    .stg_raddr (stg_raddr[6:0]),
    .stg_rdata (stg_rdata[255:0]),
    .egf_wen   (egf_wen[1:0]),
    .egf_waddr (egf_waddr[13:0]),
    .egf_wdata (egf_wdata[255:0]),
    .egf_ren   (egf_ren[1:0]),
    .egf_raddr (egf_raddr[13:0]),
    .egf_rdata (egf_rdata[255:0])
  );

  port_memory u_mem1 (
    .clk       (clock),
    .stg_wen   (stg_wen[1]),
    .stg_waddr (stg_waddr[13:7]),
    .stg_wdata (stg_wdata[511:256]),
    .stg_ren   (stg_ren[1]),
    .stg_raddr (stg_raddr[13:7]),
    .stg_rdata (stg_rdata[511:256]),
    .egf_wen   (egf_wen[3:2]),
    .egf_waddr (egf_waddr[27:14]),
    .egf_wdata (egf_wdata[511:256]),
    .egf_ren   (egf_ren[3:2]),
    .egf_raddr (egf_raddr[27:14]),
    .egf_rdata (egf_rdata[511:256])
  );

  port_memory u_mem2 (
    .clk       (clock),
    .stg_wen   (stg_wen[2]),
    .stg_waddr (stg_waddr[20:14]),
    .stg_wdata (stg_wdata[767:512]),
    .stg_ren   (stg_ren[2]),
    .stg_raddr (stg_raddr[20:14]),
    .stg_rdata (stg_rdata[767:512]),
    .egf_wen   (egf_wen[5:4]),
    .egf_waddr (egf_waddr[41:28]),
    .egf_wdata (egf_wdata[767:512]),
    .egf_ren   (egf_ren[5:4]),
    .egf_raddr (egf_raddr[41:28]),
    .egf_rdata (egf_rdata[767:512])
  );

  port_memory u_mem3 (
    .clk       (clock),
    .stg_wen   (stg_wen[3]),
    .stg_waddr (stg_waddr[27:21]),
    .stg_wdata (stg_wdata[1023:768]),
    .stg_ren   (stg_ren[3]),
    .stg_raddr (stg_raddr[27:21]),
    .stg_rdata (stg_rdata[1023:768]),
    .egf_wen   (egf_wen[7:6]),
    .egf_waddr (egf_waddr[55:42]),
    .egf_wdata (egf_wdata[1023:768]),
    .egf_ren   (egf_ren[7:6]),
    .egf_raddr (egf_raddr[55:42]),
    .egf_rdata (egf_rdata[1023:768])
  );

  port_memory u_mem4 (
    .clk       (clock),
    .stg_wen   (stg_wen[4]),
    .stg_waddr (stg_waddr[34:28]),
    .stg_wdata (stg_wdata[1279:1024]),
    .stg_ren   (stg_ren[4]),
    .stg_raddr (stg_raddr[34:28]),
    .stg_rdata (stg_rdata[1279:1024]),
    .egf_wen   (egf_wen[9:8]),
    .egf_waddr (egf_waddr[69:56]),
    .egf_wdata (egf_wdata[1279:1024]),
    .egf_ren   (egf_ren[9:8]),
    .egf_raddr (egf_raddr[69:56]),
    .egf_rdata (egf_rdata[1279:1024])
  );

  port_memory u_mem5 (
    .clk       (clock),
    .stg_wen   (stg_wen[5]),
    .stg_waddr (stg_waddr[41:35]),
    .stg_wdata (stg_wdata[1535:1280]),
    .stg_ren   (stg_ren[5]),
    .stg_raddr (stg_raddr[41:35]),
    .stg_rdata (stg_rdata[1535:1280]),
    .egf_wen   (egf_wen[11:10]),
    .egf_waddr (egf_waddr[83:70]),
    .egf_wdata (egf_wdata[1535:1280]),
    .egf_ren   (egf_ren[11:10]),
    .egf_raddr (egf_raddr[83:70]),
    .egf_rdata (egf_rdata[1535:1280])
  );

  port_memory u_mem6 (
    .clk       (clock),
    .stg_wen   (stg_wen[6]),
    .stg_waddr (stg_waddr[48:42]),
    .stg_wdata (stg_wdata[1791:1536]),
    .stg_ren   (stg_ren[6]),
    .stg_raddr (stg_raddr[48:42]),
    .stg_rdata (stg_rdata[1791:1536]),
    .egf_wen   (egf_wen[13:12]),
    .egf_waddr (egf_waddr[97:84]),
    .egf_wdata (egf_wdata[1791:1536]),
    .egf_ren   (egf_ren[13:12]),
    .egf_raddr (egf_raddr[97:84]),
    .egf_rdata (egf_rdata[1791:1536])
  );

  port_memory u_mem7 (
    .clk       (clock),
    .stg_wen   (stg_wen[7]),
    .stg_waddr (stg_waddr[55:49]),
    .stg_wdata (stg_wdata[2047:1792]),
    .stg_ren   (stg_ren[7]),
    .stg_raddr (stg_raddr[55:49]),
    .stg_rdata (stg_rdata[2047:1792]),
    .egf_wen   (egf_wen[15:14]),
    .egf_waddr (egf_waddr[111:98]),
    .egf_wdata (egf_wdata[2047:1792]),
    .egf_ren   (egf_ren[15:14]),
    .egf_raddr (egf_raddr[111:98]),
    .egf_rdata (egf_rdata[2047:1792])
  );

  // Plane slices, plane k serving ports 2k and 2k+1
  // Each slice and the status block synchronize core_rst_n on their own, so
  // that no reset net leaves its region. The synchronizers form one scan
  // segment behind partition 0 on top chain 0, planes 0 to 3 and then the
  // status block. Its tail is left for the scan stitch, which appends the
  // other top flip-flops and then drives scan_out[0].
  plane_slice #(
    .PLANE (0)
  ) u_plane0 (
    .clk              (clock),
    .core_rst_n       (core_rst_n),
    .cell_out_valid   (cell_out_valid[1:0]),
    .cell_out_last    (cell_out_last[1:0]),
    .cell_out_data    (cell_out_data[575:0]),
    .cell_out_ready   (cell_out_ready[1:0]),
    .cell_in_valid    (cell_in_valid[1:0]),
    .cell_in_last     (cell_in_last[1:0]),
    .cell_in_data     (cell_in_data[575:0]),
    .cell_in_ready    (cell_in_ready[1:0]),
    .cfg_valid        (cfg_valid[1:0]),
    .cfg_addr         (cfg_addr[11:0]),
    .cfg_data         (cfg_data[17:0]),
    .cfg_ready        (cfg_ready[1:0]),
    .fab_out_valid    (fab0_out_valid),
    .fab_out_data     (fab0_out_data),
    .fab_out_ready    (fab0_out_ready),
    .fab_in_valid     (fab0_in_valid),
    .fab_in_data      (fab0_in_data),
    .fab_in_ready     (fab0_in_ready),
    .port_chunk_drops (chunk_drops[31:0]),
    .port_cell_drops  (cell_drops[31:0]),
    .status_in        (status_chain[1]),
    .status_out       (status_chain[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (port_scan_out[1]),
    .scan_out         (reset_scan[0])
  );

  plane_slice #(
    .PLANE (1)
  ) u_plane1 (
    .clk              (clock),
    .core_rst_n       (core_rst_n),
    .cell_out_valid   (cell_out_valid[3:2]),
    .cell_out_last    (cell_out_last[3:2]),
    .cell_out_data    (cell_out_data[1151:576]),
    .cell_out_ready   (cell_out_ready[3:2]),
    .cell_in_valid    (cell_in_valid[3:2]),
    .cell_in_last     (cell_in_last[3:2]),
    .cell_in_data     (cell_in_data[1151:576]),
    .cell_in_ready    (cell_in_ready[3:2]),
    .cfg_valid        (cfg_valid[3:2]),
    .cfg_addr         (cfg_addr[23:12]),
    .cfg_data         (cfg_data[35:18]),
    .cfg_ready        (cfg_ready[3:2]),
    .fab_out_valid    (fab1_out_valid),
    .fab_out_data     (fab1_out_data),
    .fab_out_ready    (fab1_out_ready),
    .fab_in_valid     (fab1_in_valid),
    .fab_in_data      (fab1_in_data),
    .fab_in_ready     (fab1_in_ready),
    .port_chunk_drops (chunk_drops[63:32]),
    .port_cell_drops  (cell_drops[63:32]),
    .status_in        (status_chain[2]),
    .status_out       (status_chain[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (reset_scan[0]),
    .scan_out         (reset_scan[1])
  );

  plane_slice #(
    .PLANE (2)
  ) u_plane2 (
    .clk              (clock),
    .core_rst_n       (core_rst_n),
    .cell_out_valid   (cell_out_valid[5:4]),
    .cell_out_last    (cell_out_last[5:4]),
    .cell_out_data    (cell_out_data[1727:1152]),
    .cell_out_ready   (cell_out_ready[5:4]),
    .cell_in_valid    (cell_in_valid[5:4]),
    .cell_in_last     (cell_in_last[5:4]),
    .cell_in_data     (cell_in_data[1727:1152]),
    .cell_in_ready    (cell_in_ready[5:4]),
    .cfg_valid        (cfg_valid[5:4]),
    .cfg_addr         (cfg_addr[35:24]),
    .cfg_data         (cfg_data[53:36]),
    .cfg_ready        (cfg_ready[5:4]),
    .fab_out_valid    (fab2_out_valid),
    .fab_out_data     (fab2_out_data),
    .fab_out_ready    (fab2_out_ready),
    .fab_in_valid     (fab2_in_valid),
    .fab_in_data      (fab2_in_data),
    .fab_in_ready     (fab2_in_ready),
    .port_chunk_drops (chunk_drops[95:64]),
    .port_cell_drops  (cell_drops[95:64]),
    .status_in        (status_chain[3]),
    .status_out       (status_chain[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (reset_scan[1]),
    .scan_out         (reset_scan[2])
  );

  plane_slice #(
    .PLANE (3)
  ) u_plane3 (
    .clk              (clock),
    .core_rst_n       (core_rst_n),
    .cell_out_valid   (cell_out_valid[7:6]),
    .cell_out_last    (cell_out_last[7:6]),
    .cell_out_data    (cell_out_data[2303:1728]),
    .cell_out_ready   (cell_out_ready[7:6]),
    .cell_in_valid    (cell_in_valid[7:6]),
    .cell_in_last     (cell_in_last[7:6]),
    .cell_in_data     (cell_in_data[2303:1728]),
    .cell_in_ready    (cell_in_ready[7:6]),
    .cfg_valid        (cfg_valid[7:6]),
    .cfg_addr         (cfg_addr[47:36]),
    .cfg_data         (cfg_data[71:54]),
    .cfg_ready        (cfg_ready[7:6]),
    .fab_out_valid    (fab3_out_valid),
    .fab_out_data     (fab3_out_data),
    .fab_out_ready    (fab3_out_ready),
    .fab_in_valid     (fab3_in_valid),
    .fab_in_data      (fab3_in_data),
    .fab_in_ready     (fab3_in_ready),
    .port_chunk_drops (chunk_drops[127:96]),
    .port_cell_drops  (cell_drops[127:96]),
    .status_in        (320'd0),
    .status_out       (status_chain[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (reset_scan[2]),
    .scan_out         (reset_scan[3])
  );

  // Status counters, at the west edge
  status_read u_status (
    .clk        (clock),
    .core_rst_n (core_rst_n),
    .counters   (status_chain[0]),
    .stat_addr  (stat_addr),
    .stat_data  (stat_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (reset_scan[3]),
    .scan_out   (reset_scan_tail)
  );

endmodule
