`timescale 1ns / 1fs

module read_latency_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam int  BEATS = 8;         // unit-stride beats, one line each
  localparam int  ELEMENTS = 8;      // strided elements, one line each
  localparam int  LANE_TIMEOUT = 2000;
  localparam int  PORT_LATENCY = 16;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // The count changes at the falling edge, so at a rising edge it names that edge.
  longint cycle = 0;
  always @(negedge clk)
    cycle <= cycle + 1;

  // PORTS
  reg         te0_ld_ready = 1'b1, te1_ld_ready = 1'b1, te2_ld_ready = 1'b1, te3_ld_ready = 1'b1;
  reg         te0_st_valid = 1'b0, te1_st_valid = 1'b0, te2_st_valid = 1'b0, te3_st_valid = 1'b0;
  reg         te0_st_last = 1'b0, te1_st_last = 1'b0, te2_st_last = 1'b0, te3_st_last = 1'b0;
  reg [511:0] te0_st_data = '0, te1_st_data = '0, te2_st_data = '0, te3_st_data = '0;
  reg         ahb_hsel = 1'b0;
  reg [31:0]  ahb_haddr = '0;
  reg [1:0]   ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;
  reg [2:0]   ahb_hsize = 3'd2;
  reg [2:0]   ahb_hburst = '0;
  reg [3:0]   ahb_hprot = '0;
  reg [31:0]  ahb_hwdata = '0;
  reg         scan_en = 1'b0;
  reg [8:0]   scan_in = '0;

  wire         te0_ld_valid, te1_ld_valid, te2_ld_valid, te3_ld_valid;
  wire         te0_ld_last, te1_ld_last, te2_ld_last, te3_ld_last;
  wire         te0_st_ready, te1_st_ready, te2_st_ready, te3_st_ready;
  wire [511:0] te0_ld_data, te1_ld_data, te2_ld_data, te3_ld_data;
  wire         sp0_req_valid, sp1_req_valid, sp2_req_valid, sp3_req_valid;
  wire         sp0_req_write, sp1_req_write, sp2_req_write, sp3_req_write;
  wire [25:0]  sp0_req_addr, sp1_req_addr, sp2_req_addr, sp3_req_addr;
  wire [7:0]   sp0_req_tag, sp1_req_tag, sp2_req_tag, sp3_req_tag;
  wire [511:0] sp0_req_data, sp1_req_data, sp2_req_data, sp3_req_data;
  wire [63:0]  sp0_req_mask, sp1_req_mask, sp2_req_mask, sp3_req_mask;
  wire         sp0_req_credit, sp1_req_credit, sp2_req_credit, sp3_req_credit;
  wire         sp0_rsp_valid, sp1_rsp_valid, sp2_rsp_valid, sp3_rsp_valid;
  wire         sp0_rsp_ready, sp1_rsp_ready, sp2_rsp_ready, sp3_rsp_ready;
  wire [7:0]   sp0_rsp_tag, sp1_rsp_tag, sp2_rsp_tag, sp3_rsp_tag;
  wire [511:0] sp0_rsp_data, sp1_rsp_data, sp2_rsp_data, sp3_rsp_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [8:0]   scan_out;
  wire         ahb_hready = ahb_hreadyout;

  agu_top dut (.*);

  // SCRATCHPAD
  check_scratchpad_port #(.LATENCY(PORT_LATENCY)) u_port0 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp0_req_valid), .req_write (sp0_req_write),
    .req_addr (sp0_req_addr), .req_tag (sp0_req_tag), .req_credit (sp0_req_credit),
    .rsp_valid (sp0_rsp_valid), .rsp_ready (sp0_rsp_ready), .rsp_tag (sp0_rsp_tag), .rsp_data (sp0_rsp_data));
  check_scratchpad_port #(.LATENCY(PORT_LATENCY)) u_port1 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp1_req_valid), .req_write (sp1_req_write),
    .req_addr (sp1_req_addr), .req_tag (sp1_req_tag), .req_credit (sp1_req_credit),
    .rsp_valid (sp1_rsp_valid), .rsp_ready (sp1_rsp_ready), .rsp_tag (sp1_rsp_tag), .rsp_data (sp1_rsp_data));
  check_scratchpad_port #(.LATENCY(PORT_LATENCY)) u_port2 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp2_req_valid), .req_write (sp2_req_write),
    .req_addr (sp2_req_addr), .req_tag (sp2_req_tag), .req_credit (sp2_req_credit),
    .rsp_valid (sp2_rsp_valid), .rsp_ready (sp2_rsp_ready), .rsp_tag (sp2_rsp_tag), .rsp_data (sp2_rsp_data));
  check_scratchpad_port #(.LATENCY(PORT_LATENCY)) u_port3 (
    .clk (clk), .rst_n (rst_n), .req_valid (sp3_req_valid), .req_write (sp3_req_write),
    .req_addr (sp3_req_addr), .req_tag (sp3_req_tag), .req_credit (sp3_req_credit),
    .rsp_valid (sp3_rsp_valid), .rsp_ready (sp3_rsp_ready), .rsp_tag (sp3_rsp_tag), .rsp_data (sp3_rsp_data));

  `include "ahb_master.svh"

  // ADDRESS REGIONS
  function automatic bit [31:0] unit_base(int lane);
    return 32'h0100_0000 + 32'h0010_0000 * lane;
  endfunction

  function automatic bit [31:0] strided_base(int lane);
    return unit_base(lane) + 32'h0001_0000 + 12;
  endfunction

  function automatic bit [25:0] beat_line(int lane, int beat);
    if (beat < BEATS)
      return unit_base(lane) / 64 + beat;
    return strided_base(lane) / 64 + (beat - BEATS);
  endfunction

  // REQUEST PATH
  // An item is counted from the edge that loaded the address generator's
  // output register (cycle 1) to the edge at which the scratchpad takes its
  // request. The coalescer names the staging slot when the item opens a line,
  // and the read tag carries that slot.
  wire [3:0]  item_valid = {dut.u_lane3.u_coalesce.item_valid, dut.u_lane2.u_coalesce.item_valid,
                            dut.u_lane1.u_coalesce.item_valid, dut.u_lane0.u_coalesce.item_valid};
  wire [3:0]  item_take  = {dut.u_lane3.u_coalesce.item_take, dut.u_lane2.u_coalesce.item_take,
                            dut.u_lane1.u_coalesce.item_take, dut.u_lane0.u_coalesce.item_take};
  wire [3:0]  item_store = {dut.u_lane3.u_coalesce.item_store, dut.u_lane2.u_coalesce.item_store,
                            dut.u_lane1.u_coalesce.item_store, dut.u_lane0.u_coalesce.item_store};
  wire [3:0]  alloc      = {dut.u_lane3.u_coalesce.alloc, dut.u_lane2.u_coalesce.alloc,
                            dut.u_lane1.u_coalesce.alloc, dut.u_lane0.u_coalesce.alloc};
  wire [23:0] alloc_slot = {dut.u_lane3.u_coalesce.alloc_slot, dut.u_lane2.u_coalesce.alloc_slot,
                            dut.u_lane1.u_coalesce.alloc_slot, dut.u_lane0.u_coalesce.alloc_slot};

  wire [3:0]  req_valid = {sp3_req_valid, sp2_req_valid, sp1_req_valid, sp0_req_valid};
  wire [3:0]  req_write = {sp3_req_write, sp2_req_write, sp1_req_write, sp0_req_write};
  wire [31:0] req_tag   = {sp3_req_tag, sp2_req_tag, sp1_req_tag, sp0_req_tag};

  longint item_edge [4];
  bit     item_held [4];
  longint opened_edge [256];
  bit     opened [256];

  int     reads = 0;
  int     unmatched = 0;
  longint request_worst = -1;
  longint request_first = -1;
  bit [7:0] request_worst_tag = 0;

  always @(posedge clk) begin
    bit [7:0] tag;
    longint   latency;

    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (item_valid[lane] && !item_held[lane])
          item_edge[lane] = cycle - 1;
        if (item_valid[lane] && alloc[lane] && !item_store[lane]) begin
          tag = {lane[1:0], alloc_slot[6*lane +: 6]};
          opened_edge[tag] = item_edge[lane];
          opened[tag] = 1'b1;
        end
        item_held[lane] = item_valid[lane] && !item_take[lane];
      end

      for (int group = 0; group < 4; group++) begin
        if (req_valid[group] && !req_write[group]) begin
          tag = req_tag[8*group +: 8];
          if (!opened[tag]) begin
            unmatched++;
          end else begin
            latency = cycle - opened_edge[tag];
            opened[tag] = 1'b0;
            reads++;
            if (request_first < 0)
              request_first = latency;
            if (latency > request_worst) begin
              request_worst = latency;
              request_worst_tag = tag;
            end
          end
        end
      end
    end
  end

  // RETURN PATH
  // A return is counted from the edge of its transfer at the port (the port
  // return register is cycle 1) to the edge at which te{l}_ld_valid of the
  // beat that uses its line is first taken. The engines are always ready.
  wire [3:0]    rsp_valid = {sp3_rsp_valid, sp2_rsp_valid, sp1_rsp_valid, sp0_rsp_valid};
  wire [3:0]    rsp_ready = {sp3_rsp_ready, sp2_rsp_ready, sp1_rsp_ready, sp0_rsp_ready};
  wire [31:0]   rsp_tag   = {sp3_rsp_tag, sp2_rsp_tag, sp1_rsp_tag, sp0_rsp_tag};
  wire [2047:0] rsp_data  = {sp3_rsp_data, sp2_rsp_data, sp1_rsp_data, sp0_rsp_data};
  wire [3:0]    ld_valid  = {te3_ld_valid, te2_ld_valid, te1_ld_valid, te0_ld_valid};
  wire [2047:0] ld_data   = {te3_ld_data, te2_ld_data, te1_ld_data, te0_ld_data};

  reg [25:0] returned_line [4][64];
  longint    returned_edge [4][64];
  int        returned [4];
  int        beats [4];
  int        wrong_data = 0;
  int        no_return = 0;
  longint    return_worst = -1;
  int        return_worst_lane = 0;

  always @(posedge clk) begin
    int       lane;
    bit       found;
    longint   latency;
    bit [25:0] line;
    bit [25:0] seen;

    if (rst_n) begin
      for (int group = 0; group < 4; group++) begin
        if (rsp_valid[group] && rsp_ready[group]) begin
          lane = rsp_tag[8*group + 6 +: 2];
          returned_line[lane][returned[lane] % 64] = rsp_data[512*group + 32 +: 26];
          returned_edge[lane][returned[lane] % 64] = cycle;
          returned[lane]++;
        end
      end

      for (lane = 0; lane < 4; lane++) begin
        if (ld_valid[lane]) begin
          line = beat_line(lane, beats[lane]);
          seen = beats[lane] < BEATS ? ld_data[512*lane + 32 +: 26] : ld_data[512*lane +: 26];
          if (seen !== line)
            wrong_data++;
          found = 1'b0;
          for (int index = 0; index < returned[lane] && index < 64; index++) begin
            if (returned_line[lane][index] == line) begin
              found = 1'b1;
              latency = cycle - returned_edge[lane][index];
            end
          end
          if (!found) begin
            no_return++;
          end else if (latency > return_worst) begin
            return_worst = latency;
            return_worst_lane = lane;
          end
          beats[lane]++;
        end
      end
    end
  end

  // SEQUENCE
  // One lane at a time, so that no request or return meets another.
  initial begin
    bit error;
    int ahb_errors = 0;
    int complete = 1;

    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (40) @(posedge clk);

    for (int lane = 0; lane < 4; lane++) begin
      push_descriptor(lane, load_descriptor(unit_base(lane), 1'b1, 3'd0, 16'(BEATS), 32'd64), error);
      ahb_errors += error;
      push_descriptor(lane, load_descriptor(strided_base(lane), 1'b0, 3'd2, 16'(ELEMENTS), 32'd64), error);
      ahb_errors += error;
      for (int wait_cycle = 0; wait_cycle < LANE_TIMEOUT && beats[lane] < BEATS + ELEMENTS; wait_cycle++)
        @(posedge clk);
      repeat (20) @(posedge clk);
      if (beats[lane] != BEATS + ELEMENTS) begin
        $display("read_latency lane %0d delivered %0d of %0d beats", lane, beats[lane], BEATS + ELEMENTS);
        complete = 0;
      end
    end

    $display("read_latency reads %0d unmatched %0d, beats %0d %0d %0d %0d, wrong data %0d, beats without return %0d, ahb errors %0d",
             reads, unmatched, beats[0], beats[1], beats[2], beats[3], wrong_data, no_return, ahb_errors);
    $display("read_latency address_to_request %0d cycles (first %0d, worst on tag %02h)",
             request_worst, request_first, request_worst_tag);
    $display("read_latency return_to_load %0d cycles (worst on lane %0d)", return_worst, return_worst_lane);
    if (complete && reads == 4 * (BEATS + ELEMENTS) && unmatched == 0 && wrong_data == 0 && no_return == 0 &&
        ahb_errors == 0)
      $display("read_latency run complete");
    else
      $display("read_latency run incomplete");
    $finish(0);
  end

endmodule
