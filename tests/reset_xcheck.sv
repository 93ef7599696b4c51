`timescale 1ns / 1fs

module reset_xcheck;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RESET_NS = 40.0;
  localparam int  CHECK_HCLK_CYCLES = 400;

  // The hclk edges sit 100 fs off the 500 fs grid of every clk edge, so the
  // two clocks never share a time step and each sample sees settled logic.
  localparam real HCLK_PHASE = 0.3001;

  // Clock edges from the reset pin to the port registers, which first load the
  // partition reset copy. Until then the outputs still hold their power-up X.
  localparam int CORE_LATENCY = 2;
  localparam int FABRIC_LATENCY = 1;

  localparam int CORE_OUTPUTS = 24;
  localparam int FABRIC_OUTPUTS = 3;
  localparam int OUTPUTS = CORE_OUTPUTS + FABRIC_OUTPUTS;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n;
  reg hresetn;

  // IDLE INPUTS
  reg         te0_ld_ready = 1'b0, te1_ld_ready = 1'b0, te2_ld_ready = 1'b0, te3_ld_ready = 1'b0;
  reg         te0_st_valid = 1'b0, te1_st_valid = 1'b0, te2_st_valid = 1'b0, te3_st_valid = 1'b0;
  reg         te0_st_last = 1'b0, te1_st_last = 1'b0, te2_st_last = 1'b0, te3_st_last = 1'b0;
  reg [511:0] te0_st_data = '0, te1_st_data = '0, te2_st_data = '0, te3_st_data = '0;
  reg         sp0_req_credit = 1'b0, sp1_req_credit = 1'b0, sp2_req_credit = 1'b0, sp3_req_credit = 1'b0;
  reg         sp0_rsp_valid = 1'b0, sp1_rsp_valid = 1'b0, sp2_rsp_valid = 1'b0, sp3_rsp_valid = 1'b0;
  reg [7:0]   sp0_rsp_tag = '0, sp1_rsp_tag = '0, sp2_rsp_tag = '0, sp3_rsp_tag = '0;
  reg [511:0] sp0_rsp_data = '0, sp1_rsp_data = '0, sp2_rsp_data = '0, sp3_rsp_data = '0;
  reg         ahb_hsel = 1'b0;
  reg [31:0]  ahb_haddr = '0;
  reg [1:0]   ahb_htrans = 2'b00;  // IDLE
  reg         ahb_hwrite = 1'b0;
  reg [2:0]   ahb_hsize = 3'd2;
  reg [2:0]   ahb_hburst = '0;
  reg [3:0]   ahb_hprot = '0;
  reg [31:0]  ahb_hwdata = '0;
  reg         ahb_hready = 1'b1;
  reg         scan_en = 1'b0;
  reg [8:0]   scan_in = '0;

  // OUTPUTS
  wire         te0_ld_valid, te1_ld_valid, te2_ld_valid, te3_ld_valid;
  wire         te0_ld_last, te1_ld_last, te2_ld_last, te3_ld_last;
  wire         te0_st_ready, te1_st_ready, te2_st_ready, te3_st_ready;
  wire [511:0] te0_ld_data, te1_ld_data, te2_ld_data, te3_ld_data;
  wire         sp0_req_valid, sp1_req_valid, sp2_req_valid, sp3_req_valid;
  wire         sp0_req_write, sp1_req_write, sp2_req_write, sp3_req_write;
  wire         sp0_rsp_ready, sp1_rsp_ready, sp2_rsp_ready, sp3_rsp_ready;
  wire [25:0]  sp0_req_addr, sp1_req_addr, sp2_req_addr, sp3_req_addr;
  wire [7:0]   sp0_req_tag, sp1_req_tag, sp2_req_tag, sp3_req_tag;
  wire [511:0] sp0_req_data, sp1_req_data, sp2_req_data, sp3_req_data;
  wire [63:0]  sp0_req_mask, sp1_req_mask, sp2_req_mask, sp3_req_mask;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [8:0]   scan_out;

  agu_top dut (.*);

  // CONTROL OUTPUTS
  // Three per lane, then three per bank group.
  wire [CORE_OUTPUTS-1:0] core_outputs = {
    sp3_rsp_ready, sp3_req_write, sp3_req_valid,
    sp2_rsp_ready, sp2_req_write, sp2_req_valid,
    sp1_rsp_ready, sp1_req_write, sp1_req_valid,
    sp0_rsp_ready, sp0_req_write, sp0_req_valid,
    te3_st_ready, te3_ld_last, te3_ld_valid,
    te2_st_ready, te2_ld_last, te2_ld_valid,
    te1_st_ready, te1_ld_last, te1_ld_valid,
    te0_st_ready, te0_ld_last, te0_ld_valid
  };

  string names [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    reset_errors [OUTPUTS];
  real   first_reset_error [OUTPUTS];

  // Valids and readies must be 0 while rst_n is low, so no port takes a transfer.
  function automatic bit handshake(int index);
    return (index % 3) != 1;
  endfunction

  function automatic void note_unknown(int index);
    if (unknown_cycles[index] == 0)
      first_unknown[index] = $realtime;
    unknown_cycles[index]++;
  endfunction

  function automatic void note_reset_error(int index);
    if (reset_errors[index] == 0)
      first_reset_error[index] = $realtime;
    reset_errors[index]++;
  endfunction

  // SAMPLING
  // Outputs are sampled just before each rising edge, where the receiver samples them.
  bit released = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;
  int core_checked = 0;
  int fabric_checked = 0;
  int core_reset_checked = 0;
  int fabric_reset_checked = 0;

  task automatic sample_core();
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (released) begin
        if ($isunknown(core_outputs[index]))
          note_unknown(index);
      end else if (core_edges >= CORE_LATENCY && handshake(index)) begin
        if ($isunknown(core_outputs[index]))
          note_unknown(index);
        else if (core_outputs[index])
          note_reset_error(index);
      end
    end
    if (released)
      core_checked++;
    else if (core_edges >= CORE_LATENCY)
      core_reset_checked++;
  endtask

  task automatic sample_fabric();
    int base = CORE_OUTPUTS;
    if (released) begin
      if ($isunknown(ahb_hreadyout))
        note_unknown(base);
      if ($isunknown(ahb_hresp))
        note_unknown(base + 1);
      if (ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata))
        note_unknown(base + 2);
      fabric_checked++;
    end else if (fabric_edges >= FABRIC_LATENCY) begin
      if ($isunknown(ahb_hreadyout))
        note_unknown(base);
      else if (!ahb_hreadyout)
        note_reset_error(base);
      fabric_reset_checked++;
    end
  endtask

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      sample_core();
      clk = 1'b1;
      core_edges++;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2);
      sample_fabric();
      hclk = 1'b1;
      fabric_edges++;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
    end
  end

  // OUTPUT NAMES
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      names[3 * lane] = $sformatf("te%0d_ld_valid", lane);
      names[3 * lane + 1] = $sformatf("te%0d_ld_last", lane);
      names[3 * lane + 2] = $sformatf("te%0d_st_ready", lane);
    end
    for (int group = 0; group < 4; group++) begin
      names[12 + 3 * group] = $sformatf("sp%0d_req_valid", group);
      names[12 + 3 * group + 1] = $sformatf("sp%0d_req_write", group);
      names[12 + 3 * group + 2] = $sformatf("sp%0d_rsp_ready", group);
    end
    names[CORE_OUTPUTS] = "ahb_hreadyout";
    names[CORE_OUTPUTS + 1] = "ahb_hresp";
    names[CORE_OUTPUTS + 2] = "ahb_hrdata";
  end

  // RESET SEQUENCE
  // Asserted by a nonblocking write at time 0, so every flop process is
  // already waiting and sees the falling edge of both pins.
  initial begin
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    $display("reset_xcheck released both resets at %0.3f ns after %0d clk and %0d hclk edges",
             $realtime, core_edges, fabric_edges);
  end

  // REPORT
  initial begin
    int    failing;
    int    violations;
    string level;

    wait (released);
    repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD / 4);

    failing = 0;
    violations = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failing++;
        $display("FAIL %s unknown in %0d sampled cycles, first at %0.3f ns",
                 names[index], unknown_cycles[index], first_unknown[index]);
      end
      if (reset_errors[index] != 0) begin
        violations++;
        level = index < CORE_OUTPUTS ? "high" : "low";
        $display("FAIL %s %s in %0d sampled cycles during reset, first at %0.3f ns",
                 names[index], level, reset_errors[index], first_reset_error[index]);
      end
    end

    $display("reset_xcheck checked %0d clk and %0d hclk cycles during reset",
             core_reset_checked, fabric_reset_checked);
    $display("reset_xcheck checked %0d clk and %0d hclk cycles after release",
             core_checked, fabric_checked);
    $display("reset_xcheck unknown_outputs %0d", failing);
    $display("reset_xcheck reset_violations %0d", violations);
    if (failing != 0 || violations != 0)
      $fatal(1, "reset_xcheck FAIL");
    $display("reset_xcheck PASS");
    $finish(0);
  end

endmodule
