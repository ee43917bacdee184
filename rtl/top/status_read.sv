// Status counter read

module status_read (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [319:0] counters,
  input  logic [4:0]   stat_addr,
  output logic [15:0]  stat_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  logic        rst_n;
  logic [15:0] counter_q [20];
  logic [4:0]  address_q;
  logic [15:0] data_q;
  logic [15:0] selected;

  // Reset of the block, last on the reset scan segment
  reset_sync u_reset (
    .clk        (clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .rst_n      (rst_n),
    .release_n  (),
    .scan_out   (scan_out)
  );

  // Copy the chain next to the select. Plane k's block holds the counters
  // of addresses 4k to 4k+3 and then its own at 16+k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 20; i++) begin
        counter_q[i] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 4; i++) begin
          counter_q[4*k+i] <= counters[80*k + 16*i +: 16];
        end
        counter_q[16+k] <= counters[80*k + 64 +: 16];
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
