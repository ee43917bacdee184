// Memories of one port

module port_memory (
  input  logic         clk,
  input  logic         stg_wen,
  input  logic [6:0]   stg_waddr,
  input  logic [255:0] stg_wdata,
  input  logic         stg_ren,
  input  logic [6:0]   stg_raddr,
  output logic [255:0] stg_rdata,
  input  logic [1:0]   egf_wen,
  input  logic [13:0]  egf_waddr,
  input  logic [255:0] egf_wdata,
  input  logic [1:0]   egf_ren,
  input  logic [13:0]  egf_raddr,
  output logic [255:0] egf_rdata
);

  // Staging, one 256-bit row across four macros
  sram_128x64 u_stg_0 (
    .clk   (clk),
    .wen   (stg_wen),
    .waddr (stg_waddr),
    .wdata (stg_wdata[63:0]),
    .ren   (stg_ren),
    .raddr (stg_raddr),
    .rdata (stg_rdata[63:0])
  );

  sram_128x64 u_stg_1 (
    .clk   (clk),
    .wen   (stg_wen),
    .waddr (stg_waddr),
    .wdata (stg_wdata[127:64]),
    .ren   (stg_ren),
    .raddr (stg_raddr),
    .rdata (stg_rdata[127:64])
  );

  sram_128x64 u_stg_2 (
    .clk   (clk),
    .wen   (stg_wen),
    .waddr (stg_waddr),
    .wdata (stg_wdata[191:128]),
    .ren   (stg_ren),
    .raddr (stg_raddr),
    .rdata (stg_rdata[191:128])
  );

  sram_128x64 u_stg_3 (
    .clk   (clk),
    .wen   (stg_wen),
    .waddr (stg_waddr),
    .wdata (stg_wdata[255:192]),
    .ren   (stg_ren),
    .raddr (stg_raddr),
    .rdata (stg_rdata[255:192])
  );

  // Egress, two banks of two macros
  sram_128x64 u_egf_0_0 (
    .clk   (clk),
    .wen   (egf_wen[0]),
    .waddr (egf_waddr[6:0]),
    .wdata (egf_wdata[63:0]),
    .ren   (egf_ren[0]),
    .raddr (egf_raddr[6:0]),
    .rdata (egf_rdata[63:0])
  );

  sram_128x64 u_egf_0_1 (
    .clk   (clk),
    .wen   (egf_wen[0]),
    .waddr (egf_waddr[6:0]),
    .wdata (egf_wdata[127:64]),
    .ren   (egf_ren[0]),
    .raddr (egf_raddr[6:0]),
    .rdata (egf_rdata[127:64])
  );

  sram_128x64 u_egf_1_0 (
    .clk   (clk),
    .wen   (egf_wen[1]),
    .waddr (egf_waddr[13:7]),
    .wdata (egf_wdata[191:128]),
    .ren   (egf_ren[1]),
    .raddr (egf_raddr[13:7]),
    .rdata (egf_rdata[191:128])
  );

  sram_128x64 u_egf_1_1 (
    .clk   (clk),
    .wen   (egf_wen[1]),
    .waddr (egf_waddr[13:7]),
    .wdata (egf_wdata[255:192]),
    .ren   (egf_ren[1]),
    .raddr (egf_raddr[13:7]),
    .rdata (egf_rdata[255:192])
  );

endmodule
