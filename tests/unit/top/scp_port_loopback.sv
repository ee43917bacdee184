// Loopback stand-in for the port partition

module scp_port (
  input  logic           core_clk,
  input  logic           line_a_clk,
  input  logic           line_b_clk,
  input  logic           core_rst_n,
  input  logic           line_rst_n,
  input  logic           fr_in_valid,
  output logic           fr_in_ready,
  input  logic [4:0]     fr_in_trib,
  input  logic [5:0]     fr_in_count,
  input  logic [255:0]   fr_in_data,
  output logic           fr_out_valid,
  input  logic           fr_out_ready,
  output logic [4:0]     fr_out_trib,
  output logic [5:0]     fr_out_count,
  output logic [255:0]   fr_out_data,
  output logic           rate_sel,
  input  logic           rate_ack,
  output logic           stg_wen,
  output logic [6:0]     stg_waddr,
  output logic [255:0]   stg_wdata,
  output logic           stg_ren,
  output logic [6:0]     stg_raddr,
  input  logic [255:0]   stg_rdata,
  output logic [1:0]     egf_wen,
  output logic [13:0]    egf_waddr,
  output logic [255:0]   egf_wdata,
  output logic [1:0]     egf_ren,
  output logic [13:0]    egf_raddr,
  input  logic [255:0]   egf_rdata,
  output logic           cell_out_valid,
  output logic           cell_out_last,
  output logic [287:0]   cell_out_data,
  input  logic           cell_out_ready,
  input  logic           cell_in_valid,
  input  logic           cell_in_last,
  input  logic [287:0]   cell_in_data,
  output logic           cell_in_ready,
  input  logic           cfg_valid,
  input  logic [5:0]     cfg_addr,
  input  logic [8:0]     cfg_data,
  output logic           cfg_ready,
  output logic [15:0]    stat_chunk_drops,
  output logic [15:0]    stat_cell_drops,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out
);

  logic       rst_n;
  logic       valid_q;
  logic [2:0] check_step;
  logic [6:0] check_row;
  logic [7:0] check_byte;
  logic       memory_fault;
  logic [14:0] looped;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Framer side idle
  assign fr_in_ready = 1'b0;
  assign fr_out_valid = 1'b0;
  assign fr_out_trib = 5'd0;
  assign fr_out_count = 6'd0;
  assign fr_out_data = 256'd0;
  assign rate_sel = 1'b0;

  // Send every egress beat back as an ingress beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      looped <= 15'd0;
    end else if (cell_in_valid && cell_in_ready) begin
      valid_q <= 1'b1;
      cell_out_last <= cell_in_last;
      cell_out_data <= cell_in_data;
      if (cell_in_last) begin
        looped <= looped + 15'd1;
      end
    end else if (cell_out_ready) begin
      valid_q <= 1'b0;
    end
  end
  assign cell_out_valid = valid_q;
  assign cell_in_ready = ~valid_q;

  // Record the last register write
  assign cfg_ready = rst_n;
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_chunk_drops <= 16'd0;
    end else if (cfg_valid && cfg_ready) begin
      stat_chunk_drops <= {1'b1, cfg_addr, cfg_data};
    end
  end

  // Write and read back one row of each memory on every register write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_step <= 3'd0;
      memory_fault <= 1'b0;
    end else if (cfg_valid && cfg_ready) begin
      check_step <= 3'd1;
      check_row <= {1'b0, cfg_addr};
      check_byte <= cfg_data[7:0];
    end else if (check_step != 3'd0) begin
      check_step <= check_step == 3'd3 ? 3'd0 : check_step + 3'd1;
      if (check_step == 3'd3) begin
        if (stg_rdata != {32{check_byte}} || egf_rdata != {32{~check_byte}}) begin
          memory_fault <= 1'b1;
        end
      end
    end
  end
  assign stg_wen = check_step == 3'd1;
  assign stg_waddr = check_row;
  assign stg_wdata = {32{check_byte}};
  assign stg_ren = check_step == 3'd2;
  assign stg_raddr = check_row;
  assign egf_wen = {2{check_step == 3'd1}};
  assign egf_waddr = {2{check_row}};
  assign egf_wdata = {32{~check_byte}};
  assign egf_ren = {2{check_step == 3'd2}};
  assign egf_raddr = {2{check_row}};
  assign stat_cell_drops = {memory_fault, looped};

  // One scan flip-flop on each partition chain
  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      scan_out <= scan_in;
    end
  end

endmodule
