// Configuration decoder of one plane

module config_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   load,
  input  logic [575:0] cell_data,
  output logic [1:0]   busy,
  output logic [1:0]   cfg_valid,
  output logic [11:0]  cfg_addr,
  output logic [17:0]  cfg_data,
  input  logic [1:0]   cfg_ready
);

  logic [1:0]  valid_q;
  logic [11:0] address_q;
  logic [17:0] value_q;

  // Hold one write a port until the port takes it. The register address is
  // in payload byte 0, the value in payload bytes 2 and 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      address_q <= 12'd0;
      value_q <= 18'd0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (load[j]) begin
          valid_q[j] <= 1'b1;
          address_q[6*j +: 6] <= cell_data[69:64];
          value_q[9*j +: 9] <= cell_data[88:80];
        end else if (cfg_ready[j]) begin
          valid_q[j] <= 1'b0;
        end
      end
    end
  end

  assign cfg_valid = valid_q;
  assign cfg_addr = address_q;
  assign cfg_data = value_q;
  assign busy = valid_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((load & valid_q) == 2'b00);
    end
  end

endmodule
