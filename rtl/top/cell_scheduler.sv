// Ingress cell scheduler of one plane

module cell_scheduler #(
  parameter int PLANE = 0,
  parameter int COPIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_n,
  input  logic         test_mode,
  input  logic [1:0]   cell_out_valid,
  input  logic [1:0]   cell_out_last,
  input  logic [575:0] cell_out_data,
  output logic [1:0]   cell_out_ready,
  output logic         fab_out_valid,
  output logic [575:0] fab_out_data,
  input  logic         fab_out_ready
);

  localparam int SLICE = 576 / COPIES;

  logic [1:0]        cell_valid;
  logic [575:0]      cell_data [2];
  logic [1:0]        cell_pop;
  logic              pick;
  logic              last_served;
  logic              waiting;
  logic              out_load;
  logic [575:0]      picked;
  logic [2:0]        source;
  logic              main_valid;
  logic              main_load;
  logic              main_clock;
  logic [575:0]      main_data;
  logic              skid_valid;
  logic              skid_valid_next;
  logic [COPIES-1:0] skid_copy;
  logic [575:0]      skid_data;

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

  // Take a cell while the skid register is empty
  assign waiting = cell_valid != 2'b00;
  assign out_load = ~skid_valid & waiting;
  assign cell_pop[0] = out_load & ~pick;
  assign cell_pop[1] = out_load & pick;

  // Stamp the source port
  assign source = {PLANE[1:0], pick};
  assign picked = {cell_data[pick][575:7], source, cell_data[pick][3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 1'b1;
    end else if (out_load) begin
      last_served <= pick;
    end
  end

  // Fabric output register and its skid register
  // The main register drives the fabric pins and loads when it is empty or
  // its cell leaves, through its own clock gate, so fab_out_ready reaches
  // only that gate's enable and the valid flags. A cell taken while the
  // main register stalls waits in the skid register, which keeps the
  // stream at one cell a cycle.
  assign main_load = ~main_valid | fab_out_ready;
  assign skid_valid_next = ~main_load & (skid_valid | out_load);

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_mode),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    for (int c = 0; c < COPIES; c++) begin
      main_data[SLICE*c +: SLICE] <= skid_copy[c] ? skid_data[SLICE*c +: SLICE] : picked[SLICE*c +: SLICE];
    end
  end

  // Load the skid register whenever it is empty; a load that no cell
  // needs is overwritten by the next one
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (!skid_copy[c]) begin
        skid_data[SLICE*c +: SLICE] <= picked[SLICE*c +: SLICE];
      end
    end
  end

  // Valid flags, with a copy of the skid flag for each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_copy <= '0;
    end else begin
      main_valid <= ~main_load | skid_valid | out_load;
      skid_valid <= skid_valid_next;
      skid_copy <= {COPIES{skid_valid_next}};
    end
  end

  assign fab_out_valid = main_valid;
  assign fab_out_data = main_data;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (skid_copy == {COPIES{skid_valid}});
      if (skid_valid) begin
        assert (main_valid);
      end
    end
  end

endmodule
