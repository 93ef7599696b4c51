// Bawku-AGU top level: four lanes, the merge partition, the return crossbar and the AHB-Lite slave.
module agu_top (
  // TENSOR ENGINE 0
  output wire         te0_ld_valid,
  input  wire         te0_ld_ready,
  output wire [511:0] te0_ld_data,
  output wire         te0_ld_last,
  input  wire         te0_st_valid,
  output wire         te0_st_ready,
  input  wire [511:0] te0_st_data,
  input  wire         te0_st_last,

  // TENSOR ENGINE 1
  output wire         te1_ld_valid,
  input  wire         te1_ld_ready,
  output wire [511:0] te1_ld_data,
  output wire         te1_ld_last,
  input  wire         te1_st_valid,
  output wire         te1_st_ready,
  input  wire [511:0] te1_st_data,
  input  wire         te1_st_last,

  // TENSOR ENGINE 2
  output wire         te2_ld_valid,
  input  wire         te2_ld_ready,
  output wire [511:0] te2_ld_data,
  output wire         te2_ld_last,
  input  wire         te2_st_valid,
  output wire         te2_st_ready,
  input  wire [511:0] te2_st_data,
  input  wire         te2_st_last,

  // TENSOR ENGINE 3
  output wire         te3_ld_valid,
  input  wire         te3_ld_ready,
  output wire [511:0] te3_ld_data,
  output wire         te3_ld_last,
  input  wire         te3_st_valid,
  output wire         te3_st_ready,
  input  wire [511:0] te3_st_data,
  input  wire         te3_st_last,

  // SCRATCHPAD PORT 0
  output wire         sp0_req_valid,
  output wire         sp0_req_write,
  output wire [25:0]  sp0_req_addr,
  output wire [7:0]   sp0_req_tag,
  output wire [511:0] sp0_req_data,
  output wire [63:0]  sp0_req_mask,
  input  wire         sp0_req_credit,
  input  wire         sp0_rsp_valid,
  output wire         sp0_rsp_ready,
  input  wire [7:0]   sp0_rsp_tag,
  input  wire [511:0] sp0_rsp_data,

  // SCRATCHPAD PORT 1
  output wire         sp1_req_valid,
  output wire         sp1_req_write,
  output wire [25:0]  sp1_req_addr,
  output wire [7:0]   sp1_req_tag,
  output wire [511:0] sp1_req_data,
  output wire [63:0]  sp1_req_mask,
  input  wire         sp1_req_credit,
  input  wire         sp1_rsp_valid,
  output wire         sp1_rsp_ready,
  input  wire [7:0]   sp1_rsp_tag,
  input  wire [511:0] sp1_rsp_data,

  // SCRATCHPAD PORT 2
  output wire         sp2_req_valid,
  output wire         sp2_req_write,
  output wire [25:0]  sp2_req_addr,
  output wire [7:0]   sp2_req_tag,
  output wire [511:0] sp2_req_data,
  output wire [63:0]  sp2_req_mask,
  input  wire         sp2_req_credit,
  input  wire         sp2_rsp_valid,
  output wire         sp2_rsp_ready,
  input  wire [7:0]   sp2_rsp_tag,
  input  wire [511:0] sp2_rsp_data,

  // SCRATCHPAD PORT 3
  output wire         sp3_req_valid,
  output wire         sp3_req_write,
  output wire [25:0]  sp3_req_addr,
  output wire [7:0]   sp3_req_tag,
  output wire [511:0] sp3_req_data,
  output wire [63:0]  sp3_req_mask,
  input  wire         sp3_req_credit,
  input  wire         sp3_rsp_valid,
  output wire         sp3_rsp_ready,
  input  wire [7:0]   sp3_rsp_tag,
  input  wire [511:0] sp3_rsp_data,

  // AHB-LITE
  input  wire         ahb_hsel,
  input  wire [31:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,   // not used
  input  wire [3:0]   ahb_hprot,    // not used
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  // CLOCKS, RESETS AND TEST
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  // RESETS
  wire       core_rst_n;
  wire [3:0] lane_rst_n;
  wire       merge_rst_n;
  wire       fabric_rst_n;
  wire       core_in_reset_h;
  wire       cdc_rst_h_n;
  wire       cdc_run_h;
  wire       cdc_rst_c_n;

  top_reset u_reset (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .merge_rst_n     (merge_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .core_in_reset_h (core_in_reset_h),
    .cdc_rst_h_n     (cdc_rst_h_n),
    .cdc_run_h       (cdc_run_h),
    .cdc_rst_c_n     (cdc_rst_c_n)
  );

  // PARTITION LINKS
  wire [3:0]    desc_valid;
  wire [3:0]    desc_ready;
  wire [63:0]   desc_data;
  wire [3:0]    lane_hold;
  wire [3:0]    lane_err_clear;
  wire [3:0]    lane_busy;
  wire [3:0]    lane_error;
  wire [3:0]    lane_st_idle;
  wire [3:0]    wr_idle;
  wire [3:0]    req_valid;
  wire [3:0]    req_ready;
  wire [3:0]    req_write;
  wire [103:0]  req_addr;
  wire [23:0]   req_slot;
  wire [2047:0] req_data;
  wire [255:0]  req_mask;
  wire [3:0]    rsp_valid;
  wire [23:0]   rsp_slot;
  wire [2047:0] rsp_data;
  wire [7:0]    scan_link [0:4];

  // LANES
  agu_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_link[0]),
    .te_ld_valid (te0_ld_valid),
    .te_ld_ready (te0_ld_ready),
    .te_ld_data  (te0_ld_data),
    .te_ld_last  (te0_ld_last),
    .te_st_valid (te0_st_valid),
    .te_st_ready (te0_st_ready),
    .te_st_data  (te0_st_data),
    .te_st_last  (te0_st_last),
    .desc_valid  (desc_valid[0]),
    .desc_ready  (desc_ready[0]),
    .desc_data   (desc_data),
    .hold        (lane_hold[0]),
    .err_clear   (lane_err_clear[0]),
    .busy        (lane_busy[0]),
    .error       (lane_error[0]),
    .st_idle     (lane_st_idle[0]),
    .req_valid   (req_valid[0]),
    .req_ready   (req_ready[0]),
    .req_write   (req_write[0]),
    .req_addr    (req_addr[25:0]),
    .req_slot    (req_slot[5:0]),
    .req_data    (req_data[511:0]),
    .req_mask    (req_mask[63:0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_slot    (rsp_slot[5:0]),
    .rsp_data    (rsp_data[511:0])
  );

  agu_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1]),
    .te_ld_valid (te1_ld_valid),
    .te_ld_ready (te1_ld_ready),
    .te_ld_data  (te1_ld_data),
    .te_ld_last  (te1_ld_last),
    .te_st_valid (te1_st_valid),
    .te_st_ready (te1_st_ready),
    .te_st_data  (te1_st_data),
    .te_st_last  (te1_st_last),
    .desc_valid  (desc_valid[1]),
    .desc_ready  (desc_ready[1]),
    .desc_data   (desc_data),
    .hold        (lane_hold[1]),
    .err_clear   (lane_err_clear[1]),
    .busy        (lane_busy[1]),
    .error       (lane_error[1]),
    .st_idle     (lane_st_idle[1]),
    .req_valid   (req_valid[1]),
    .req_ready   (req_ready[1]),
    .req_write   (req_write[1]),
    .req_addr    (req_addr[51:26]),
    .req_slot    (req_slot[11:6]),
    .req_data    (req_data[1023:512]),
    .req_mask    (req_mask[127:64]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_slot    (rsp_slot[11:6]),
    .rsp_data    (rsp_data[1023:512])
  );

  agu_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2]),
    .te_ld_valid (te2_ld_valid),
    .te_ld_ready (te2_ld_ready),
    .te_ld_data  (te2_ld_data),
    .te_ld_last  (te2_ld_last),
    .te_st_valid (te2_st_valid),
    .te_st_ready (te2_st_ready),
    .te_st_data  (te2_st_data),
    .te_st_last  (te2_st_last),
    .desc_valid  (desc_valid[2]),
    .desc_ready  (desc_ready[2]),
    .desc_data   (desc_data),
    .hold        (lane_hold[2]),
    .err_clear   (lane_err_clear[2]),
    .busy        (lane_busy[2]),
    .error       (lane_error[2]),
    .st_idle     (lane_st_idle[2]),
    .req_valid   (req_valid[2]),
    .req_ready   (req_ready[2]),
    .req_write   (req_write[2]),
    .req_addr    (req_addr[77:52]),
    .req_slot    (req_slot[17:12]),
    .req_data    (req_data[1535:1024]),
    .req_mask    (req_mask[191:128]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_slot    (rsp_slot[17:12]),
    .rsp_data    (rsp_data[1535:1024])
  );

  agu_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3]),
    .te_ld_valid (te3_ld_valid),
    .te_ld_ready (te3_ld_ready),
    .te_ld_data  (te3_ld_data),
    .te_ld_last  (te3_ld_last),
    .te_st_valid (te3_st_valid),
    .te_st_ready (te3_st_ready),
    .te_st_data  (te3_st_data),
    .te_st_last  (te3_st_last),
    .desc_valid  (desc_valid[3]),
    .desc_ready  (desc_ready[3]),
    .desc_data   (desc_data),
    .hold        (lane_hold[3]),
    .err_clear   (lane_err_clear[3]),
    .busy        (lane_busy[3]),
    .error       (lane_error[3]),
    .st_idle     (lane_st_idle[3]),
    .req_valid   (req_valid[3]),
    .req_ready   (req_ready[3]),
    .req_write   (req_write[3]),
    .req_addr    (req_addr[103:78]),
    .req_slot    (req_slot[23:18]),
    .req_data    (req_data[2047:1536]),
    .req_mask    (req_mask[255:192]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_slot    (rsp_slot[23:18]),
    .rsp_data    (rsp_data[2047:1536])
  );

  // MERGE PARTITION
  agu_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .lane0_req_valid (req_valid[0]),
    .lane0_req_ready (req_ready[0]),
    .lane0_req_write (req_write[0]),
    .lane0_req_addr  (req_addr[25:0]),
    .lane0_req_slot  (req_slot[5:0]),
    .lane0_req_data  (req_data[511:0]),
    .lane0_req_mask  (req_mask[63:0]),
    .lane1_req_valid (req_valid[1]),
    .lane1_req_ready (req_ready[1]),
    .lane1_req_write (req_write[1]),
    .lane1_req_addr  (req_addr[51:26]),
    .lane1_req_slot  (req_slot[11:6]),
    .lane1_req_data  (req_data[1023:512]),
    .lane1_req_mask  (req_mask[127:64]),
    .lane2_req_valid (req_valid[2]),
    .lane2_req_ready (req_ready[2]),
    .lane2_req_write (req_write[2]),
    .lane2_req_addr  (req_addr[77:52]),
    .lane2_req_slot  (req_slot[17:12]),
    .lane2_req_data  (req_data[1535:1024]),
    .lane2_req_mask  (req_mask[191:128]),
    .lane3_req_valid (req_valid[3]),
    .lane3_req_ready (req_ready[3]),
    .lane3_req_write (req_write[3]),
    .lane3_req_addr  (req_addr[103:78]),
    .lane3_req_slot  (req_slot[23:18]),
    .lane3_req_data  (req_data[2047:1536]),
    .lane3_req_mask  (req_mask[255:192]),
    .sp0_req_valid    (sp0_req_valid),
    .sp0_req_write    (sp0_req_write),
    .sp0_req_addr     (sp0_req_addr),
    .sp0_req_tag      (sp0_req_tag),
    .sp0_req_data     (sp0_req_data),
    .sp0_req_mask     (sp0_req_mask),
    .sp0_req_credit   (sp0_req_credit),
    .sp1_req_valid    (sp1_req_valid),
    .sp1_req_write    (sp1_req_write),
    .sp1_req_addr     (sp1_req_addr),
    .sp1_req_tag      (sp1_req_tag),
    .sp1_req_data     (sp1_req_data),
    .sp1_req_mask     (sp1_req_mask),
    .sp1_req_credit   (sp1_req_credit),
    .sp2_req_valid    (sp2_req_valid),
    .sp2_req_write    (sp2_req_write),
    .sp2_req_addr     (sp2_req_addr),
    .sp2_req_tag      (sp2_req_tag),
    .sp2_req_data     (sp2_req_data),
    .sp2_req_mask     (sp2_req_mask),
    .sp2_req_credit   (sp2_req_credit),
    .sp3_req_valid    (sp3_req_valid),
    .sp3_req_write    (sp3_req_write),
    .sp3_req_addr     (sp3_req_addr),
    .sp3_req_tag      (sp3_req_tag),
    .sp3_req_data     (sp3_req_data),
    .sp3_req_mask     (sp3_req_mask),
    .sp3_req_credit   (sp3_req_credit),
    .wr_idle         (wr_idle)
  );

  assign scan_out = {1'b0, scan_link[4]};

  // RETURN CROSSBAR
  top_xbar u_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_valid ({sp3_rsp_valid, sp2_rsp_valid, sp1_rsp_valid, sp0_rsp_valid}),
    .port_ready ({sp3_rsp_ready, sp2_rsp_ready, sp1_rsp_ready, sp0_rsp_ready}),
    .port_tag   ({sp3_rsp_tag, sp2_rsp_tag, sp1_rsp_tag, sp0_rsp_tag}),
    .port_data  ({sp3_rsp_data, sp2_rsp_data, sp1_rsp_data, sp0_rsp_data}),
    .lane_valid (rsp_valid),
    .lane_slot  (rsp_slot),
    .lane_data  (rsp_data)
  );

  // AHB-LITE SLAVE AND CROSSING
  wire         cdc_start;
  wire [2:0]   cdc_start_op;
  wire [1:0]   cdc_start_lane;
  wire [31:0]  cdc_start_word;
  wire [223:0] cdc_stage_words;
  wire         cdc_ready;
  wire         cdc_busy;
  wire         cdc_done;
  wire         cdc_done_error;
  wire [31:0]  cdc_done_rdata;
  wire         cmd_valid;
  wire [2:0]   cmd_op;
  wire [1:0]   cmd_lane;
  wire [255:0] cmd_data;
  wire         cmd_rsp_valid;
  wire         cmd_rsp_error;
  wire [31:0]  cmd_rsp_rdata;

  top_ahb u_ahb (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (core_in_reset_h),
    .start         (cdc_start),
    .start_op      (cdc_start_op),
    .start_lane    (cdc_start_lane),
    .start_word    (cdc_start_word),
    .stage_words   (cdc_stage_words),
    .cdc_ready     (cdc_ready),
    .cdc_busy      (cdc_busy),
    .done          (cdc_done),
    .done_error    (cdc_done_error),
    .done_rdata    (cdc_done_rdata)
  );

  top_cdc u_cdc (
    .scan_en     (scan_en),
    .hclk        (hclk),
    .hrst_n      (cdc_rst_h_n),
    .hrun        (cdc_run_h),
    .start       (cdc_start),
    .start_op    (cdc_start_op),
    .start_lane  (cdc_start_lane),
    .start_word  (cdc_start_word),
    .stage_words (cdc_stage_words),
    .ready       (cdc_ready),
    .busy        (cdc_busy),
    .done        (cdc_done),
    .done_error  (cdc_done_error),
    .done_rdata  (cdc_done_rdata),
    .clk         (clk),
    .crst_n      (cdc_rst_c_n),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_lane    (cmd_lane),
    .cmd_data    (cmd_data),
    .rsp_valid   (cmd_rsp_valid),
    .rsp_error   (cmd_rsp_error),
    .rsp_rdata   (cmd_rsp_rdata)
  );

  // DESCRIPTOR QUEUE
  top_descq u_descq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_lane     (cmd_lane),
    .cmd_data     (cmd_data),
    .rsp_valid    (cmd_rsp_valid),
    .rsp_error    (cmd_rsp_error),
    .rsp_rdata    (cmd_rsp_rdata),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .hold         (lane_hold),
    .err_clear    (lane_err_clear),
    .lane_busy    (lane_busy),
    .lane_error   (lane_error),
    .lane_st_idle (lane_st_idle),
    .wr_idle      (wr_idle)
  );

endmodule
