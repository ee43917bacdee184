// Egress cell header parser

module egress_header_parser (
  input  logic [63:0] header,
  output logic [1:0]  run_last,
  output logic [19:0] run_trib,
  output logic [15:0] run_fill,
  output logic [23:0] run_offset
);

  logic [3:0] fill_less_one [4];
  logic [5:0] offset [4];

  // Take fields, each fill held as its count less one (16 bytes as 15)
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fill_less_one[r] = header[12 + 10 * r + 5 +: 4] - 4'd1;
    end
  end

  // Prefix sum of fills gives each run's start byte
  always_comb begin
    offset[0] = 6'd0;
    for (int r = 1; r < 4; r++) begin
      offset[r] = offset[r - 1] + {2'b00, fill_less_one[r - 1]} + 6'd1;
    end
  end

  always_comb begin
    run_last = header[11:10];
    for (int r = 0; r < 4; r++) begin
      run_trib[5 * r +: 5] = header[12 + 10 * r +: 5];
      run_fill[4 * r +: 4] = fill_less_one[r];
      run_offset[6 * r +: 6] = offset[r];
    end
  end

endmodule
