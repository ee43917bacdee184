// Top testbench helpers
package scp_top_tb_pkg;

  localparam int PORTS = 8;
  localparam int PLANES = 4;
  localparam int TRIBS = 32;
  localparam int STREAMS = PORTS * TRIBS;
  localparam int UNLIMITED = 32'h7fffffff;

  // Chunk size patterns of a tributary
  localparam int SIZE_FULL = 0;
  localparam int SIZE_EIGHT = 1;
  localparam int SIZE_SHORT_FIRST = 2;
  localparam int SIZE_RANDOM = 3;

  // Register addresses
  localparam int RATE_ADDRESS = 32;

  // One cell in the fabric model, with the stream position of each run
  typedef struct {
    logic [575:0] data;
    bit setting;
    bit counted;
    int destination;
    int address;
    int value;
    int runs;
    int stream [4];
    int start [4];
    int fill [4];
  } fabric_cell_t;

  // Byte n of stream s, where s is source port * 32 + ingress tributary
  function automatic logic [7:0] stream_byte(int stream, int index);
    logic [31:0] x;
    x = 32'(index) * 32'h9e3779b1 + 32'(stream) * 32'h85ebca77 + 32'h165667b1;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a2d39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  // Build a configuration cell for one register write
  function automatic logic [575:0] setting_cell(int port, int address, int value);
    logic [575:0] word;
    word = '0;
    word[3:0] = 4'd1;
    word[9:7] = 3'(port);
    word[64 +: 8] = 8'(address);
    word[80 +: 8] = 8'(value);
    word[88 +: 8] = 8'(value >> 8);
    return word;
  endfunction

  // Build a one-run cell of 16 bytes that the block must discard and count
  function automatic logic [575:0] discard_cell(int port, int kind);
    logic [575:0] word;
    word = '0;
    word[3:0] = 4'(kind);
    word[9:7] = 3'(port);
    word[21:17] = 5'd16;
    for (int i = 0; i < 16; i++) word[64 + 8 * i +: 8] = 8'(8'ha0 + i);
    return word;
  endfunction

  // Map entry value: valid, egress tributary, destination port
  function automatic int map_value(int destination, int egress_trib);
    return 256 + egress_trib * 8 + destination;
  endfunction

endpackage
