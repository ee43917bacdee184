// Staging read data buffer

module ingress_buffer #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_meta,
  input  logic [255:0]     write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_meta,
  output logic [255:0]     head_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] meta [DEPTH];
  logic [255:0]     data [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  assign head_valid = count != 3'd0;
  assign head_meta = meta[read_pointer];
  assign head_data = data[read_pointer];

  // Read data goes straight into the entry, with no logic ahead of it
  always_ff @(posedge clk) begin
    if (write) begin
      meta[write_pointer] <= write_meta;
      data[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(write) - 3'(read);
    end
  end

  // Credits at the pick keep the buffer from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(write && !read && count == 3'(DEPTH)));
      assert (!(read && count == 3'd0));
    end
  end

endmodule
