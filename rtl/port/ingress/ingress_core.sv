// Ingress packer core

module ingress_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [4:0]   in_trib,
  input  logic [5:0]   in_count,
  input  logic [255:0] in_data,
  input  logic [31:0]  map_valid,
  input  logic [95:0]  map_dest,
  input  logic [159:0] map_etrib,
  input  logic [255:0] dest_members,
  input  logic [31:0]  trib_hold,
  output logic [31:0]  trib_staged,
  output logic         chunk_drop,
  output logic         stg_wen,
  output logic [6:0]   stg_waddr,
  output logic [255:0] stg_wdata,
  output logic         stg_ren,
  output logic [6:0]   stg_raddr,
  input  logic [255:0] stg_rdata,
  output logic         cell_out_valid,
  output logic         cell_out_last,
  output logic [287:0] cell_out_data,
  input  logic         cell_out_ready,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  localparam int META = 36;

  logic [31:0]  pick;
  logic [31:0]  staged;
  logic [31:0]  head_two;
  logic         wrote;
  logic [2:0]   wrote_dest;
  logic         wrote_two;
  logic [5:0]   item_count;

  logic         item_valid;
  logic         item_data;
  logic         item_first;
  logic         item_last;
  logic [1:0]   item_run;
  logic [2:0]   item_dest;
  logic [4:0]   item_trib;

  logic         fill_valid;
  logic         fill_first;
  logic         fill_last;
  logic [1:0]   fill_run;
  logic [2:0]   fill_dest;
  logic [4:0]   fill_etrib;
  logic [4:0]   fill_length0;
  logic [4:0]   fill_length1;
  logic [6:0]   fill_offset0;
  logic [6:0]   fill_offset1;
  logic [META-1:0] fill_meta;

  logic         head_valid;
  logic [META-1:0] head_meta;
  logic [255:0] head_data;
  logic         pop;

  logic         merge_valid;
  logic         merge_first;
  logic         merge_last;
  logic [2:0]   merge_dest;
  logic [1:0]   run_valid;
  logic [3:0]   run_index;
  logic [9:0]   run_etrib;
  logic [9:0]   run_length;
  logic [511:0] placed;
  logic [63:0]  header;
  logic         stall;
  logic         take;

  // Staging write, tributary rows and staging read
  ingress_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_trib      (in_trib),
    .in_count     (in_count),
    .in_data      (in_data),
    .map_valid    (map_valid),
    .map_dest     (map_dest),
    .trib_hold    (trib_hold),
    .trib_staged  (trib_staged),
    .chunk_drop   (chunk_drop),
    .stg_wen      (stg_wen),
    .stg_waddr    (stg_waddr),
    .stg_wdata    (stg_wdata),
    .stg_ren      (stg_ren),
    .stg_raddr    (stg_raddr),
    .pick         (pick),
    .staged       (staged),
    .head_two     (head_two),
    .wrote        (wrote),
    .wrote_dest   (wrote_dest),
    .wrote_two    (wrote_two),
    .lookup_row   (stg_raddr),
    .lookup_count (item_count)
  );

  // Destination choice and chunk pick
  ingress_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .dest_members (dest_members),
    .staged       (staged),
    .head_two     (head_two),
    .wrote        (wrote),
    .wrote_dest   (wrote_dest),
    .wrote_two    (wrote_two),
    .consume      (pop),
    .pick         (pick),
    .item_valid   (item_valid),
    .item_data    (item_data),
    .item_first   (item_first),
    .item_last    (item_last),
    .item_run     (item_run),
    .item_dest    (item_dest),
    .item_trib    (item_trib)
  );

  // Run lengths and fill offsets while the row is read
  ingress_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .item_valid   (item_valid),
    .item_data    (item_data),
    .item_first   (item_first),
    .item_last    (item_last),
    .item_run     (item_run),
    .item_dest    (item_dest),
    .item_trib    (item_trib),
    .item_count   (item_count),
    .map_etrib    (map_etrib),
    .fill_valid   (fill_valid),
    .fill_first   (fill_first),
    .fill_last    (fill_last),
    .fill_run     (fill_run),
    .fill_dest    (fill_dest),
    .fill_etrib   (fill_etrib),
    .fill_length0 (fill_length0),
    .fill_length1 (fill_length1),
    .fill_offset0 (fill_offset0),
    .fill_offset1 (fill_offset1)
  );

  // Pack the item for the read buffer in the order the merge lanes unpack it
  assign fill_meta = {fill_first, fill_last, fill_run, fill_dest, fill_etrib,
                      fill_length0, fill_length1, fill_offset0, fill_offset1};

  ingress_buffer #(
    .WIDTH (META)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .write      (fill_valid),
    .write_meta (fill_meta),
    .write_data (stg_rdata),
    .read       (pop),
    .head_valid (head_valid),
    .head_meta  (head_meta),
    .head_data  (head_data)
  );

  // Byte rotators, header and cell output
  ingress_merge #(
    .LANES (LANES),
    .WIDTH (META)
  ) u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .head_valid  (head_valid),
    .head_meta   (head_meta),
    .head_data   (head_data),
    .pop         (pop),
    .stall       (stall),
    .merge_valid (merge_valid),
    .merge_first (merge_first),
    .merge_last  (merge_last),
    .merge_dest  (merge_dest),
    .run_valid   (run_valid),
    .run_index   (run_index),
    .run_etrib   (run_etrib),
    .run_length  (run_length),
    .placed      (placed)
  );

  ingress_header u_header (
    .clk        (clk),
    .load       (take),
    .first      (merge_first),
    .dest       (merge_dest),
    .run_valid  (run_valid),
    .run_index  (run_index),
    .run_etrib  (run_etrib),
    .run_length (run_length),
    .header     (header)
  );

  ingress_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .merge_valid    (merge_valid),
    .merge_first    (merge_first),
    .merge_last     (merge_last),
    .placed         (placed),
    .header         (header),
    .stall          (stall),
    .take           (take),
    .cell_out_valid (cell_out_valid),
    .cell_out_last  (cell_out_last),
    .cell_out_data  (cell_out_data),
    .cell_out_ready (cell_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
