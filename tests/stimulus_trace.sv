// Record of what the testbench drives into agu_top each cycle, with the block's side of each handshake.
module agu_stimulus_trace (
  input wire         clk,
  input wire         rst_n,
  input wire         hclk,
  input wire         hresetn,
  input wire         scan_en,
  input wire [8:0]   scan_in,
  input wire         te0_ld_valid,
  input wire         te0_ld_ready,
  input wire         te0_st_valid,
  input wire         te0_st_ready,
  input wire [511:0] te0_st_data,
  input wire         te0_st_last,
  input wire         te1_ld_valid,
  input wire         te1_ld_ready,
  input wire         te1_st_valid,
  input wire         te1_st_ready,
  input wire [511:0] te1_st_data,
  input wire         te1_st_last,
  input wire         te2_ld_valid,
  input wire         te2_ld_ready,
  input wire         te2_st_valid,
  input wire         te2_st_ready,
  input wire [511:0] te2_st_data,
  input wire         te2_st_last,
  input wire         te3_ld_valid,
  input wire         te3_ld_ready,
  input wire         te3_st_valid,
  input wire         te3_st_ready,
  input wire [511:0] te3_st_data,
  input wire         te3_st_last,
  input wire         sp0_req_valid,
  input wire         sp0_req_credit,
  input wire         sp0_rsp_valid,
  input wire         sp0_rsp_ready,
  input wire [7:0]   sp0_rsp_tag,
  input wire [511:0] sp0_rsp_data,
  input wire         sp1_req_valid,
  input wire         sp1_req_credit,
  input wire         sp1_rsp_valid,
  input wire         sp1_rsp_ready,
  input wire [7:0]   sp1_rsp_tag,
  input wire [511:0] sp1_rsp_data,
  input wire         sp2_req_valid,
  input wire         sp2_req_credit,
  input wire         sp2_rsp_valid,
  input wire         sp2_rsp_ready,
  input wire [7:0]   sp2_rsp_tag,
  input wire [511:0] sp2_rsp_data,
  input wire         sp3_req_valid,
  input wire         sp3_req_credit,
  input wire         sp3_rsp_valid,
  input wire         sp3_rsp_ready,
  input wire [7:0]   sp3_rsp_tag,
  input wire [511:0] sp3_rsp_data,
  input wire         ahb_hsel,
  input wire [31:0]  ahb_haddr,
  input wire [1:0]   ahb_htrans,
  input wire         ahb_hwrite,
  input wire [2:0]   ahb_hsize,
  input wire [2:0]   ahb_hburst,
  input wire [3:0]   ahb_hprot,
  input wire [31:0]  ahb_hwdata,
  input wire         ahb_hready,
  input wire         ahb_hreadyout
);

  integer file = 0;
  string  name;
  longint cycle = 0;
  longint hcycle = 0;
  string  line;
  string  last_line = "";
  string  bus;
  string  last_bus = "";

  initial
    if ($value$plusargs("stimulus=%s", name))
      file = $fopen(name, "w");

  // RESETS
  // Resets are pulsed at any time, so their edges are written with the simulation time.
  always @(rst_n)
    if (file != 0)
      $fwrite(file, "%0t rst_n %b\n", $realtime, rst_n);

  always @(hresetn)
    if (file != 0)
      $fwrite(file, "%0t hresetn %b\n", $realtime, hresetn);

  // CORE CLOCK DOMAIN
  // Inputs are sampled at the falling edge, half a cycle clear of the drivers' edge. Data is
  // written only with its valid, and a line only when it differs from the cycle before.
  always @(negedge clk) begin
    line = $sformatf("ld %b%b%b%b/%b%b%b%b st %b%b%b%b/%b%b%b%b sp %b%b%b%b credit %b%b%b%b rsp %b%b%b%b/%b%b%b%b",
                     te0_ld_valid, te1_ld_valid, te2_ld_valid, te3_ld_valid,
                     te0_ld_ready, te1_ld_ready, te2_ld_ready, te3_ld_ready,
                     te0_st_valid, te1_st_valid, te2_st_valid, te3_st_valid,
                     te0_st_ready, te1_st_ready, te2_st_ready, te3_st_ready,
                     sp0_req_valid, sp1_req_valid, sp2_req_valid, sp3_req_valid,
                     sp0_req_credit, sp1_req_credit, sp2_req_credit, sp3_req_credit,
                     sp0_rsp_valid, sp1_rsp_valid, sp2_rsp_valid, sp3_rsp_valid,
                     sp0_rsp_ready, sp1_rsp_ready, sp2_rsp_ready, sp3_rsp_ready);
    if (te0_st_valid)
      line = {line, $sformatf(" st0 %b %h", te0_st_last, te0_st_data)};
    if (te1_st_valid)
      line = {line, $sformatf(" st1 %b %h", te1_st_last, te1_st_data)};
    if (te2_st_valid)
      line = {line, $sformatf(" st2 %b %h", te2_st_last, te2_st_data)};
    if (te3_st_valid)
      line = {line, $sformatf(" st3 %b %h", te3_st_last, te3_st_data)};
    if (sp0_rsp_valid)
      line = {line, $sformatf(" rsp0 %h %h", sp0_rsp_tag, sp0_rsp_data)};
    if (sp1_rsp_valid)
      line = {line, $sformatf(" rsp1 %h %h", sp1_rsp_tag, sp1_rsp_data)};
    if (sp2_rsp_valid)
      line = {line, $sformatf(" rsp2 %h %h", sp2_rsp_tag, sp2_rsp_data)};
    if (sp3_rsp_valid)
      line = {line, $sformatf(" rsp3 %h %h", sp3_rsp_tag, sp3_rsp_data)};
    if (file != 0 && line != last_line)
      $fwrite(file, "cycle %0d %s\n", cycle, line);
    last_line = line;
    cycle++;
  end

  // FABRIC CLOCK DOMAIN
  always @(negedge hclk) begin
    bus = $sformatf("sel %b addr %h trans %h write %b size %h burst %h prot %h wdata %h ready %b/%b scan %b %h",
                    ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata,
                    ahb_hready, ahb_hreadyout, scan_en, scan_in);
    if (file != 0 && bus != last_bus)
      $fwrite(file, "hcycle %0d %s\n", hcycle, bus);
    last_bus = bus;
    hcycle++;
  end

endmodule

bind agu_top agu_stimulus_trace u_stimulus_trace (.*);
