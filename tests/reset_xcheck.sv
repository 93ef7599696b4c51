`timescale 1ns / 1fs

module reset_xcheck;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RESET_NS = 40.0;
  localparam int  CHECK_HCLK_CYCLES = 400;
  localparam int  IDLE_HCLK_CYCLES = 100;   // idle inputs, then one load stream per lane
  localparam int  BEATS = 8;
  localparam int  ELEMENTS = 8;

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
  reg         ahb_hsel = 1'b0;
  reg [31:0]  ahb_haddr = '0;
  reg [1:0]   ahb_htrans = 2'b00;  // IDLE
  reg         ahb_hwrite = 1'b0;
  reg [2:0]   ahb_hsize = 3'd2;
  reg [2:0]   ahb_hburst = '0;
  reg [3:0]   ahb_hprot = '0;
  reg [31:0]  ahb_hwdata = '0;
  reg         bus_driven = 1'b0;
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

  // The slave's own ready drives the bus once the traffic starts. Until then
  // ahb_hready stays high, so that no unknown reaches the slave before its
  // reset has acted.
  wire         ahb_hready = bus_driven ? ahb_hreadyout : 1'b1;

  // SCRATCHPAD
  // Idle until the block sends a request, and cleared by rst_n.
  wire         sp0_req_credit, sp1_req_credit, sp2_req_credit, sp3_req_credit;
  wire         sp0_rsp_valid, sp1_rsp_valid, sp2_rsp_valid, sp3_rsp_valid;
  wire [7:0]   sp0_rsp_tag, sp1_rsp_tag, sp2_rsp_tag, sp3_rsp_tag;
  wire [511:0] sp0_rsp_data, sp1_rsp_data, sp2_rsp_data, sp3_rsp_data;

  check_scratchpad_port u_port0 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp0_req_valid), .req_write (sp0_req_write),
    .req_addr (sp0_req_addr), .req_tag (sp0_req_tag), .req_credit (sp0_req_credit),
    .rsp_valid (sp0_rsp_valid), .rsp_ready (sp0_rsp_ready), .rsp_tag (sp0_rsp_tag), .rsp_data (sp0_rsp_data));
  check_scratchpad_port u_port1 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp1_req_valid), .req_write (sp1_req_write),
    .req_addr (sp1_req_addr), .req_tag (sp1_req_tag), .req_credit (sp1_req_credit),
    .rsp_valid (sp1_rsp_valid), .rsp_ready (sp1_rsp_ready), .rsp_tag (sp1_rsp_tag), .rsp_data (sp1_rsp_data));
  check_scratchpad_port u_port2 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp2_req_valid), .req_write (sp2_req_write),
    .req_addr (sp2_req_addr), .req_tag (sp2_req_tag), .req_credit (sp2_req_credit),
    .rsp_valid (sp2_rsp_valid), .rsp_ready (sp2_rsp_ready), .rsp_tag (sp2_rsp_tag), .rsp_data (sp2_rsp_data));
  check_scratchpad_port u_port3 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp3_req_valid), .req_write (sp3_req_write),
    .req_addr (sp3_req_addr), .req_tag (sp3_req_tag), .req_credit (sp3_req_credit),
    .rsp_valid (sp3_rsp_valid), .rsp_ready (sp3_rsp_ready), .rsp_tag (sp3_rsp_tag), .rsp_data (sp3_rsp_data));

  agu_top dut (.*);

  // CLOCK GATES
  // One assert_clock_gate on every agu_clock_gate instance, as listed by
  // scripts/reset_xcheck.sh from the elaborated design.
  `include "clock_gates.svh"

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

  // TRAFFIC
  // Idle inputs never read a credit count or a slot state, so a register
  // that lost its reset there shows only once the block works. Each lane
  // loads one unit-stride stream and one strided stream, which reach every
  // scratchpad port, while the outputs are still checked every cycle.
  `include "ahb_master.svh"

  bit traffic_started = 1'b0;
  int ahb_errors = 0;
  int beats [4];

  initial begin
    bit error;

    wait (released);
    repeat (IDLE_HCLK_CYCLES) @(posedge hclk);
    bus_driven = 1'b1;
    traffic_started = 1'b1;
    {te3_ld_ready, te2_ld_ready, te1_ld_ready, te0_ld_ready} = 4'hf;
    for (int lane = 0; lane < 4; lane++) begin
      push_descriptor(lane, load_descriptor(32'h0100_0000 + 32'h0010_0000 * lane, 1'b1, 3'd0,
                                            16'(BEATS), 32'd64), error);
      ahb_errors += error;
      push_descriptor(lane, load_descriptor(32'h0101_000c + 32'h0010_0000 * lane, 1'b0, 3'd2,
                                            16'(ELEMENTS), 32'd64), error);
      ahb_errors += error;
    end
  end

  wire [3:0] ld_valid = {te3_ld_valid, te2_ld_valid, te1_ld_valid, te0_ld_valid};
  wire [3:0] ld_ready = {te3_ld_ready, te2_ld_ready, te1_ld_ready, te0_ld_ready};

  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (ld_valid[lane] === 1'b1 && ld_ready[lane])
        beats[lane]++;

  // REPORT
  initial begin
    int    failing;
    int    violations;
    int    incomplete;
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
    // A stream that did not finish leaves part of the block unexercised.
    incomplete = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (beats[lane] != BEATS + ELEMENTS) begin
        incomplete++;
        $display("FAIL traffic lane %0d delivered %0d of %0d beats", lane, beats[lane], BEATS + ELEMENTS);
      end
    end
    if (!traffic_started || ahb_errors != 0) begin
      incomplete++;
      $display("FAIL traffic started %0d, %0d AHB-Lite errors", traffic_started, ahb_errors);
    end
    $display("reset_xcheck traffic reads %0d %0d %0d %0d at the ports, beats %0d %0d %0d %0d",
             u_port0.reads, u_port1.reads, u_port2.reads, u_port3.reads, beats[0], beats[1], beats[2], beats[3]);

    // Every gate must have been seen in reset, and open there.
    if (assert_clock_gate_pkg::gates != CLOCK_GATES || assert_clock_gate_pkg::gates_checked != CLOCK_GATES)
      $display("FAIL clock gates: %0d listed, %0d checkers, %0d seen in reset", CLOCK_GATES,
               assert_clock_gate_pkg::gates, assert_clock_gate_pkg::gates_checked);
    if (assert_clock_gate_pkg::gates_failed != 0)
      $display("FAIL clock gates: %0d of %0d closed while their reset was held", assert_clock_gate_pkg::gates_failed,
               CLOCK_GATES);
    $display("reset_xcheck clock_gates %0d checked_in_reset %0d closed_in_reset %0d", CLOCK_GATES,
             assert_clock_gate_pkg::gates_checked, assert_clock_gate_pkg::gates_failed);
    if (assert_clock_gate_pkg::gates != CLOCK_GATES || assert_clock_gate_pkg::gates_checked != CLOCK_GATES ||
        assert_clock_gate_pkg::gates_failed != 0)
      incomplete++;

    $display("reset_xcheck unknown_outputs %0d", failing);
    $display("reset_xcheck reset_violations %0d", violations);
    if (failing != 0 || violations != 0 || incomplete != 0)
      $fatal(1, "reset_xcheck FAIL");
    $display("reset_xcheck PASS");
    $finish(0);
  end

endmodule
