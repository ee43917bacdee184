// Status counter read

module status_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] chunk_drops,
  input  logic [127:0] cell_drops,
  input  logic [63:0]  plane_drops,
  input  logic [4:0]   stat_addr,
  output logic [15:0]  stat_data
);

  logic [15:0] counter_q [20];
  logic [4:0]  address_q;
  logic [15:0] data_q;
  logic [15:0] selected;

  // Copy every counter next to the select. The counters lie along the whole
  // die, so their wires get a cycle of their own; the copy trails its
  // counter by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 20; i++) begin
        counter_q[i] <= 16'd0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        counter_q[2*p] <= chunk_drops[16*p +: 16];
        counter_q[2*p+1] <= cell_drops[16*p +: 16];
      end
      for (int k = 0; k < 4; k++) begin
        counter_q[16+k] <= plane_drops[16*k +: 16];
      end
    end
  end

  // Select, addresses 20 to 31 read 0
  always_comb begin
    selected = 16'd0;
    if (address_q < 5'd20) begin
      selected = counter_q[address_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= 5'd0;
      data_q <= 16'd0;
    end else begin
      address_q <= stat_addr;
      data_q <= selected;
    end
  end

  assign stat_data = data_q;

endmodule
