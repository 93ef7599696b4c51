// Lane partition: descriptor to element streams and line requests.
module agu_lane #(
  parameter OPEN_LINES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  output wire         te_ld_valid,
  input  wire         te_ld_ready,
  output wire [511:0] te_ld_data,
  output wire         te_ld_last,

  input  wire         te_st_valid,
  output wire         te_st_ready,
  input  wire [511:0] te_st_data,
  input  wire         te_st_last,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [63:0]  desc_data,

  input  wire         hold,
  input  wire         err_clear,
  output wire         busy,
  output wire         error,
  output wire         st_idle,

  output wire         req_valid,
  input  wire         req_ready,
  output wire         req_write,
  output wire [25:0]  req_addr,
  output wire [5:0]   req_slot,
  output wire [511:0] req_data,
  output wire [63:0]  req_mask,

  input  wire         rsp_valid,
  input  wire [5:0]   rsp_slot,
  input  wire [511:0] rsp_data
);

  assign scan_out    = 8'd0;
  assign te_ld_valid = 1'b0;
  assign te_ld_data  = 512'd0;
  assign te_ld_last  = 1'b0;
  assign te_st_ready = 1'b0;
  assign desc_ready  = 1'b0;
  assign busy        = 1'b0;
  assign error       = 1'b0;
  assign st_idle     = 1'b1;
  assign req_valid   = 1'b0;
  assign req_write   = 1'b0;
  assign req_addr    = 26'd0;
  assign req_slot    = 6'd0;
  assign req_data    = 512'd0;
  assign req_mask    = 64'd0;

endmodule
