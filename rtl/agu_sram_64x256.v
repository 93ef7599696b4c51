// Single-port 64x256 SRAM wrapper.
module agu_sram_64x256 (
  input  wire         clk,
  input  wire         ce,       // access this cycle
  input  wire         we,       // 1 write, 0 read
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata     // valid the cycle after a read, held until the next read
);

  fakeram7_64x256 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
