// Lowest-set-bit prefix network

module ingress_prefix (
  input  logic [31:0] bits,
  input  logic [31:0] two,
  output logic [31:0] below,
  output logic        any,
  output logic        first_two
);

  logic [31:0] level [6];
  logic [31:0] found [6];
  logic [31:0] value [6];

  // Build the inclusive OR prefix in five doubling steps
  assign level[0] = bits;

  for (genvar s = 0; s < 5; s++) begin : g_step
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= (1 << s)) begin : g_join
        assign level[s+1][i] = level[s][i] | level[s][i - (1 << s)];
      end else begin : g_pass
        assign level[s+1][i] = level[s][i];
      end
    end
  end

  assign below = {level[5][30:0], 1'b0};
  assign any = level[5][31];

  // Carry the run flag of the lowest set bit up a balanced tree
  assign found[0] = bits;
  assign value[0] = bits & two;

  for (genvar s = 0; s < 5; s++) begin : g_tree
    for (genvar i = 0; i < (32 >> (s + 1)); i++) begin : g_node
      assign found[s+1][i] = found[s][2*i] | found[s][2*i+1];
      assign value[s+1][i] = value[s][2*i] | (~found[s][2*i] & value[s][2*i+1]);
    end
    assign found[s+1][31:(32 >> (s + 1))] = '0;
    assign value[s+1][31:(32 >> (s + 1))] = '0;
  end

  assign first_two = value[5][0];

endmodule
