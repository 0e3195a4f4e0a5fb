// Count memory: one 128x64 register file with both ports on the core clock.
module mpe_count_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
