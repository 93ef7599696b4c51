// Merge partition: combines partial writes per line and feeds the four scratchpad ports.
module agu_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         lane0_req_valid,
  output wire         lane0_req_ready,
  input  wire         lane0_req_write,
  input  wire [25:0]  lane0_req_addr,
  input  wire [5:0]   lane0_req_slot,
  input  wire [511:0] lane0_req_data,
  input  wire [63:0]  lane0_req_mask,

  input  wire         lane1_req_valid,
  output wire         lane1_req_ready,
  input  wire         lane1_req_write,
  input  wire [25:0]  lane1_req_addr,
  input  wire [5:0]   lane1_req_slot,
  input  wire [511:0] lane1_req_data,
  input  wire [63:0]  lane1_req_mask,

  input  wire         lane2_req_valid,
  output wire         lane2_req_ready,
  input  wire         lane2_req_write,
  input  wire [25:0]  lane2_req_addr,
  input  wire [5:0]   lane2_req_slot,
  input  wire [511:0] lane2_req_data,
  input  wire [63:0]  lane2_req_mask,

  input  wire         lane3_req_valid,
  output wire         lane3_req_ready,
  input  wire         lane3_req_write,
  input  wire [25:0]  lane3_req_addr,
  input  wire [5:0]   lane3_req_slot,
  input  wire [511:0] lane3_req_data,
  input  wire [63:0]  lane3_req_mask,

  output wire         sp0_req_valid,
  output wire         sp0_req_write,
  output wire [25:0]  sp0_req_addr,
  output wire [7:0]   sp0_req_tag,
  output wire [511:0] sp0_req_data,
  output wire [63:0]  sp0_req_mask,
  input  wire         sp0_req_credit,

  output wire         sp1_req_valid,
  output wire         sp1_req_write,
  output wire [25:0]  sp1_req_addr,
  output wire [7:0]   sp1_req_tag,
  output wire [511:0] sp1_req_data,
  output wire [63:0]  sp1_req_mask,
  input  wire         sp1_req_credit,

  output wire         sp2_req_valid,
  output wire         sp2_req_write,
  output wire [25:0]  sp2_req_addr,
  output wire [7:0]   sp2_req_tag,
  output wire [511:0] sp2_req_data,
  output wire [63:0]  sp2_req_mask,
  input  wire         sp2_req_credit,

  output wire         sp3_req_valid,
  output wire         sp3_req_write,
  output wire [25:0]  sp3_req_addr,
  output wire [7:0]   sp3_req_tag,
  output wire [511:0] sp3_req_data,
  output wire [63:0]  sp3_req_mask,
  input  wire         sp3_req_credit,

  output wire [3:0]   wr_idle
);

  // PORT-COMPLETE STAND-IN, REPLACED BY THE PIPELINE
  assign scan_out = 8'd0;
  assign wr_idle = 4'hf;
  assign lane0_req_ready = 1'b0;
  assign lane1_req_ready = 1'b0;
  assign lane2_req_ready = 1'b0;
  assign lane3_req_ready = 1'b0;
  assign sp0_req_valid = 1'b0;
  assign sp0_req_write = 1'b0;
  assign sp0_req_addr = 26'd0;
  assign sp0_req_tag = 8'd0;
  assign sp0_req_data = 512'd0;
  assign sp0_req_mask = 64'd0;
  assign sp1_req_valid = 1'b0;
  assign sp1_req_write = 1'b0;
  assign sp1_req_addr = 26'd0;
  assign sp1_req_tag = 8'd0;
  assign sp1_req_data = 512'd0;
  assign sp1_req_mask = 64'd0;
  assign sp2_req_valid = 1'b0;
  assign sp2_req_write = 1'b0;
  assign sp2_req_addr = 26'd0;
  assign sp2_req_tag = 8'd0;
  assign sp2_req_data = 512'd0;
  assign sp2_req_mask = 64'd0;
  assign sp3_req_valid = 1'b0;
  assign sp3_req_write = 1'b0;
  assign sp3_req_addr = 26'd0;
  assign sp3_req_tag = 8'd0;
  assign sp3_req_data = 512'd0;
  assign sp3_req_mask = 64'd0;

endmodule
