// Two-port 64x64 register file wrapper with a bit write mask.
module agu_regfile_64x64 (
  input  wire        clk,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,     // 1 writes the bit
  input  wire        re,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata      // valid the cycle after a read, held until the next read
);

  fakeregfile_64x64 u_mem (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
