// Cell header builder

module ingress_header (
  input  logic        clk,
  input  logic        load,
  input  logic        first,
  input  logic [2:0]  dest,
  input  logic [1:0]  run_valid,
  input  logic [3:0]  run_index,
  input  logic [9:0]  run_etrib,
  input  logic [9:0]  run_length,
  output logic [63:0] header
);

  logic [39:0] fields;
  logic [2:0]  runs;
  logic [39:0] fields_next;
  logic [2:0]  runs_next;

  // Write each run's egress tributary and fill into its slot
  always_comb begin
    fields_next = first ? 40'd0 : fields;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 2; k++) begin
        if (run_valid[k] && run_index[2*k +: 2] == 2'(r)) begin
          fields_next[10*r +: 10] = {run_length[5*k +: 5], run_etrib[5*k +: 5]};
        end
      end
    end
  end

  assign runs_next = (first ? 3'd0 : runs) + 3'(run_valid[0]) + 3'(run_valid[1]);

  always_ff @(posedge clk) begin
    if (load) begin
      fields <= fields_next;
      runs <= runs_next;
    end
  end

  // Data cell from source 0, with the run count less one
  assign header = {12'd0, fields_next, 2'(runs_next - 3'd1), dest, 3'd0, 4'd0};

endmodule
