`timescale 1ns/1ps

module agu_top_tb;

  import agu_ref_pkg::*;
  import agu_tb_pkg::*;

  // REGISTER MAP
  localparam bit [31:0] REG_ID     = 32'h000;
  localparam bit [31:0] REG_FSTAT  = 32'h004;
  localparam bit [31:0] REG_LSTAT  = 32'h010;
  localparam bit [31:0] REG_ERRCLR = 32'h014;
  localparam bit [31:0] REG_HOLD   = 32'h018;
  localparam bit [31:0] ID_VALUE   = 32'h4147_5501;

  function automatic bit [31:0] desc_register(int lane, int word);
    return 32'h040 + 32'h20 * lane + 4 * word;
  endfunction

  function automatic bit [31:0] push_register(int lane);
    return 32'h05C + 32'h20 * lane;
  endfunction

  // CLOCKS
  real clk_period = 0.943;
  localparam real HCLK_PERIOD = 2.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // hclk starts off a clk edge so that the two domains drift against each other
  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic         te_ld_valid [LANES];
  logic         te_ld_ready [LANES];
  logic [511:0] te_ld_data [LANES];
  logic         te_ld_last [LANES];
  logic         te_st_valid [LANES];
  logic         te_st_ready [LANES];
  logic [511:0] te_st_data [LANES];
  logic         te_st_last [LANES];

  logic         sp_req_valid [GROUPS];
  logic         sp_req_write [GROUPS];
  logic [25:0]  sp_req_addr [GROUPS];
  logic [7:0]   sp_req_tag [GROUPS];
  logic [511:0] sp_req_data [GROUPS];
  logic [63:0]  sp_req_mask [GROUPS];
  logic         sp_req_credit [GROUPS];
  logic         sp_rsp_valid [GROUPS];
  logic         sp_rsp_ready [GROUPS];
  logic [7:0]   sp_rsp_tag [GROUPS];
  logic [511:0] sp_rsp_data [GROUPS];

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // OTHER SLAVE
  // A second slave shares the bus. The bus ready follows the slave of the current data phase,
  // so the block sees the other slave's wait states on ahb_hready.
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  int   other_waits = 0;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  agu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .te0_ld_valid    (te_ld_valid[0]),
    .te0_ld_ready    (te_ld_ready[0]),
    .te0_ld_data     (te_ld_data[0]),
    .te0_ld_last     (te_ld_last[0]),
    .te0_st_valid    (te_st_valid[0]),
    .te0_st_ready    (te_st_ready[0]),
    .te0_st_data     (te_st_data[0]),
    .te0_st_last     (te_st_last[0]),
    .te1_ld_valid    (te_ld_valid[1]),
    .te1_ld_ready    (te_ld_ready[1]),
    .te1_ld_data     (te_ld_data[1]),
    .te1_ld_last     (te_ld_last[1]),
    .te1_st_valid    (te_st_valid[1]),
    .te1_st_ready    (te_st_ready[1]),
    .te1_st_data     (te_st_data[1]),
    .te1_st_last     (te_st_last[1]),
    .te2_ld_valid    (te_ld_valid[2]),
    .te2_ld_ready    (te_ld_ready[2]),
    .te2_ld_data     (te_ld_data[2]),
    .te2_ld_last     (te_ld_last[2]),
    .te2_st_valid    (te_st_valid[2]),
    .te2_st_ready    (te_st_ready[2]),
    .te2_st_data     (te_st_data[2]),
    .te2_st_last     (te_st_last[2]),
    .te3_ld_valid    (te_ld_valid[3]),
    .te3_ld_ready    (te_ld_ready[3]),
    .te3_ld_data     (te_ld_data[3]),
    .te3_ld_last     (te_ld_last[3]),
    .te3_st_valid    (te_st_valid[3]),
    .te3_st_ready    (te_st_ready[3]),
    .te3_st_data     (te_st_data[3]),
    .te3_st_last     (te_st_last[3]),
    .sp0_req_valid   (sp_req_valid[0]),
    .sp0_req_write   (sp_req_write[0]),
    .sp0_req_addr    (sp_req_addr[0]),
    .sp0_req_tag     (sp_req_tag[0]),
    .sp0_req_data    (sp_req_data[0]),
    .sp0_req_mask    (sp_req_mask[0]),
    .sp0_req_credit  (sp_req_credit[0]),
    .sp0_rsp_valid   (sp_rsp_valid[0]),
    .sp0_rsp_ready   (sp_rsp_ready[0]),
    .sp0_rsp_tag     (sp_rsp_tag[0]),
    .sp0_rsp_data    (sp_rsp_data[0]),
    .sp1_req_valid   (sp_req_valid[1]),
    .sp1_req_write   (sp_req_write[1]),
    .sp1_req_addr    (sp_req_addr[1]),
    .sp1_req_tag     (sp_req_tag[1]),
    .sp1_req_data    (sp_req_data[1]),
    .sp1_req_mask    (sp_req_mask[1]),
    .sp1_req_credit  (sp_req_credit[1]),
    .sp1_rsp_valid   (sp_rsp_valid[1]),
    .sp1_rsp_ready   (sp_rsp_ready[1]),
    .sp1_rsp_tag     (sp_rsp_tag[1]),
    .sp1_rsp_data    (sp_rsp_data[1]),
    .sp2_req_valid   (sp_req_valid[2]),
    .sp2_req_write   (sp_req_write[2]),
    .sp2_req_addr    (sp_req_addr[2]),
    .sp2_req_tag     (sp_req_tag[2]),
    .sp2_req_data    (sp_req_data[2]),
    .sp2_req_mask    (sp_req_mask[2]),
    .sp2_req_credit  (sp_req_credit[2]),
    .sp2_rsp_valid   (sp_rsp_valid[2]),
    .sp2_rsp_ready   (sp_rsp_ready[2]),
    .sp2_rsp_tag     (sp_rsp_tag[2]),
    .sp2_rsp_data    (sp_rsp_data[2]),
    .sp3_req_valid   (sp_req_valid[3]),
    .sp3_req_write   (sp_req_write[3]),
    .sp3_req_addr    (sp_req_addr[3]),
    .sp3_req_tag     (sp_req_tag[3]),
    .sp3_req_data    (sp_req_data[3]),
    .sp3_req_mask    (sp_req_mask[3]),
    .sp3_req_credit  (sp_req_credit[3]),
    .sp3_rsp_valid   (sp_rsp_valid[3]),
    .sp3_rsp_ready   (sp_rsp_ready[3]),
    .sp3_rsp_tag     (sp_rsp_tag[3]),
    .sp3_rsp_data    (sp_rsp_data[3]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // ENGINES AND SCRATCHPAD
  for (genvar lane = 0; lane < LANES; lane++) begin : g_engine
    agu_te_lane #(.LANE(lane)) u_engine (
      .clk      (clk),
      .rst_n    (rst_n),
      .ld_valid (te_ld_valid[lane]),
      .ld_ready (te_ld_ready[lane]),
      .ld_data  (te_ld_data[lane]),
      .ld_last  (te_ld_last[lane]),
      .st_valid (te_st_valid[lane]),
      .st_ready (te_st_ready[lane]),
      .st_data  (te_st_data[lane]),
      .st_last  (te_st_last[lane])
    );
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_port
    agu_sp_port #(.GROUP(group)) u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (sp_req_valid[group]),
      .req_write  (sp_req_write[group]),
      .req_addr   (sp_req_addr[group]),
      .req_tag    (sp_req_tag[group]),
      .req_data   (sp_req_data[group]),
      .req_mask   (sp_req_mask[group]),
      .req_credit (sp_req_credit[group]),
      .rsp_valid  (sp_rsp_valid[group]),
      .rsp_ready  (sp_rsp_ready[group]),
      .rsp_tag    (sp_rsp_tag[group]),
      .rsp_data   (sp_rsp_data[group])
    );
  end

  // PORT MONITORS
  longint read_request_cycles [LANES][$];
  longint write_request_cycles [$];
  line_address_t request_lines [GROUPS][$];
  bit     request_writes [GROUPS][$];
  longint request_cycles [GROUPS][$];
  bit [7:0] request_tags [GROUPS][$];
  bit [63:0] request_masks [GROUPS][$];
  longint core_reset_fall;
  longint core_reset_rise;
  longint first_request_cycle;

  initial begin
    core_reset_fall = -1;
    core_reset_rise = -1;
    first_request_cycle = -1;
  end

  // A read carries the mask of the element or beat that opened its line: one run of bytes that is
  // an aligned element of 1 to 32 bytes or reaches an end of the line.
  function automatic bit read_mask_shaped(bit [63:0] mask);
    int low = -1;
    int high = -1;
    int size;
    for (int b = 0; b < LINE_BYTES; b++)
      if (mask[b]) begin
        if (low < 0)
          low = b;
        high = b;
      end
    if (low < 0 || $countones(mask) != high - low + 1)
      return 1'b0;
    size = high - low + 1;
    return low == 0 || high == LINE_BYTES - 1 || (size <= 32 && (size & (size - 1)) == 0 && low % size == 0);
  endfunction

  // Requests at the first edges after a fall of rst_n are dropped by the scratchpad
  int edges_after_fall = 0;

  always @(negedge rst_n)
    edges_after_fall <= 0;

  always @(posedge clk)
    if (edges_after_fall < RESET_LAG_EDGES)
      edges_after_fall <= edges_after_fall + 1;

  // handshakes that the block still shows at those edges
  int lag_requests = 0;
  int lag_returns = 0;
  int lag_loads = 0;
  int lag_stores = 0;

  always @(posedge clk)
    if (checking && edges_after_fall < RESET_LAG_EDGES) begin
      for (int group = 0; group < GROUPS; group++) begin
        lag_requests += sp_req_valid[group];
        lag_returns += sp_rsp_valid[group] && sp_rsp_ready[group];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lag_loads += te_ld_valid[lane] && te_ld_ready[lane];
        lag_stores += te_st_valid[lane] && te_st_ready[lane];
      end
    end

  always @(posedge clk) begin
    if (checking && rst_n && edges_after_fall >= RESET_LAG_EDGES)
      for (int group = 0; group < GROUPS; group++)
        if (sp_req_valid[group]) begin
          if (first_request_cycle < 0)
            first_request_cycle = cycle;
          request_lines[group].push_back(sp_req_addr[group]);
          request_writes[group].push_back(sp_req_write[group]);
          request_cycles[group].push_back(cycle);
          request_tags[group].push_back(sp_req_tag[group]);
          request_masks[group].push_back(sp_req_mask[group]);
          if (!sp_req_write[group] && !read_mask_shaped(sp_req_mask[group]))
            fail($sformatf("port %0d read of line %07h has mask %016h, not the bytes of one element or beat",
                           group, sp_req_addr[group], sp_req_mask[group]));
          if (sp_req_write[group])
            write_request_cycles.push_back(cycle);
          else
            read_request_cycles[sp_req_tag[group][7:6]].push_back(cycle);
        end
  end

  // Every port must be quiet while the core is in reset; four cycles are left for the reset to act.
  always @(posedge clk) begin
    if (checking && !rst_n && core_reset_fall >= 0 && cycle >= core_reset_fall + 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (te_ld_valid[lane])
          fail($sformatf("te%0d_ld_valid high during the core reset", lane));
        if (te_st_ready[lane])
          fail($sformatf("te%0d_st_ready high during the core reset", lane));
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (sp_req_valid[group])
          fail($sformatf("sp%0d_req_valid high during the core reset", group));
        if (sp_rsp_ready[group])
          fail($sformatf("sp%0d_rsp_ready high during the core reset", group));
      end
    end
  end

  // AHB-LITE MASTER
  typedef struct {
    bit [31:0] address;
    bit        write;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] wdata;
    bit        other;    // addressed to the other slave, ahb_hsel low
    int        waits;    // the other slave's wait states
  } ahb_command_t;

  typedef struct {
    bit        error;
    bit        aborted;
    bit [31:0] rdata;
    int        waits;
    real       start_time;   // the edge that ended the address phase
    real       end_time;
  } ahb_result_t;

  ahb_command_t ahb_pending [$];
  ahb_result_t  ahb_results [int];
  real          ahb_start_times [int];
  int           ahb_issued = 0;
  int           ahb_done = 0;
  int           ahb_popped = 0;
  bit           ahb_release = 1'b0;     // the master lifts hresetn at its next edge

  bit           address_busy = 1'b0;
  ahb_command_t address_command;
  int           address_id;
  bit           data_busy = 1'b0;
  ahb_command_t data_command;
  int           data_id;
  int           data_waits;
  bit           last_hresp = 1'b0;
  bit           last_hreadyout = 1'b1;

  function automatic int ahb_queue(bit [31:0] address, bit write, bit [31:0] wdata,
                                   bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2);
    ahb_command_t command;
    command.address = address;
    command.write = write;
    command.size = size;
    command.trans = trans;
    command.wdata = wdata;
    command.other = 1'b0;
    command.waits = 0;
    ahb_pending.push_back(command);
    ahb_issued++;
    return ahb_issued - 1;
  endfunction

  function automatic int ahb_queue_other(bit [31:0] address, bit write, bit [31:0] wdata, int waits);
    ahb_command_t command;
    command.address = address;
    command.write = write;
    command.size = 3'd2;
    command.trans = 2'd2;
    command.wdata = wdata;
    command.other = 1'b1;
    command.waits = waits;
    ahb_pending.push_back(command);
    ahb_issued++;
    return ahb_issued - 1;
  endfunction

  function automatic void ahb_complete(int id, bit error, bit aborted, bit [31:0] rdata, int waits);
    ahb_result_t result;
    result.error = error;
    result.aborted = aborted;
    result.rdata = rdata;
    result.waits = waits;
    result.start_time = 0.0;
    if (ahb_start_times.exists(id))
      result.start_time = ahb_start_times[id];
    result.end_time = $realtime;
    ahb_results[id] = result;
    ahb_done++;
  endfunction

  always @(posedge hclk) begin
    bit in_reset;
    bit other_cycle;

    in_reset = !hresetn && !ahb_release;
    other_cycle = data_busy && data_command.other;
    if (ahb_release) begin
      hresetn <= 1'b1;
      ahb_release = 1'b0;
    end

    if (in_reset) begin
      if (data_busy)
        ahb_complete(data_id, 1'b0, 1'b1, '0, data_waits);
      if (address_busy)
        ahb_complete(address_id, 1'b0, 1'b1, '0, 0);
      data_busy = 1'b0;
      address_busy = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end else if (ahb_hready || !hresetn) begin

      // data phase ends
      if (data_busy && data_command.other)
        ahb_complete(data_id, 1'b0, 1'b0, '0, data_waits);
      else if (data_busy) begin
        if (ahb_hresp && !(last_hresp && !last_hreadyout))
          fail($sformatf("AHB-Lite ERROR at %03h without its first cycle", data_command.address));
        ahb_complete(data_id, ahb_hresp, 1'b0, ahb_hrdata, data_waits);
      end

      // address phase becomes the data phase
      data_busy = address_busy;
      data_command = address_command;
      data_id = address_id;
      data_waits = 0;
      if (address_busy)
        ahb_start_times[address_id] = $realtime;
      ahb_hwdata <= address_command.wdata;
      other_phase <= address_busy && address_command.other;
      other_ready <= !(address_busy && address_command.other && address_command.waits > 0);
      other_waits = address_command.waits;

      // next address phase
      address_busy = ahb_pending.size() > 0;
      if (address_busy) begin
        address_command = ahb_pending.pop_front();
        address_id = ahb_popped;
        ahb_popped++;
        ahb_hsel <= !address_command.other;
        ahb_haddr <= address_command.address;
        ahb_hwrite <= address_command.write;
        ahb_hsize <= address_command.size;
        ahb_htrans <= address_command.trans;
        ahb_hburst <= (address_command.trans == 2'd1) ? 3'd1 : 3'd0;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'd0;
      end

    end else begin
      data_waits++;
      if (data_busy && data_command.other) begin
        other_waits--;
        if (other_waits <= 0)
          other_ready <= 1'b1;
      end
      if (ahb_hresp && last_hresp && !last_hreadyout)
        fail("AHB-Lite ERROR held low for more than one cycle");
    end

    // A slave that is not selected answers a zero-wait OKAY
    if (other_cycle && hresetn && checking && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("the block answered %s during a transfer to the other slave",
                     ahb_hresp ? "ERROR" : "with a wait state"));

    if (!hresetn && !ahb_hreadyout && checking)
      fail("ahb_hreadyout low while hresetn is low");
    last_hresp = ahb_hresp;
    last_hreadyout = ahb_hreadyout;
  end

  // Ids are handed out in queue order and transfers complete in that order.
  task automatic ahb_wait(int id);
    while (ahb_done <= id)
      @(posedge hclk);
  endtask

  task automatic ahb_access(bit [31:0] address, bit write, bit [31:0] wdata, output ahb_result_t result,
                            input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'd2);
    int id = ahb_queue(address, write, wdata, size, trans);
    ahb_wait(id);
    result = ahb_results[id];
  endtask

  task automatic reg_write(bit [31:0] address, bit [31:0] data);
    ahb_result_t result;
    ahb_access(address, 1'b1, data, result);
    if (result.error || result.aborted)
      fail($sformatf("write of %08h to %03h was refused", data, address));
    if (result.waits > 16)
      fail($sformatf("write to %03h waited %0d cycles", address, result.waits));
  endtask

  task automatic reg_read(bit [31:0] address, output bit [31:0] data);
    ahb_result_t result;
    ahb_access(address, 1'b0, '0, result);
    if (result.error || result.aborted)
      fail($sformatf("read of %03h was refused", address));
    if (result.waits > 16)
      fail($sformatf("read of %03h waited %0d cycles", address, result.waits));
    data = result.rdata;
  endtask

  // DESCRIPTORS
  int  descriptors_pushed = 0;
  bit  expected_error [LANES];
  line_data_t ahead_beats [LANES][$];   // store beats the engine offered before their PUSH

  // The engine offers the first beats of a store descriptor that software has not pushed yet.
  // The PUSH of that descriptor later takes them as its first elements.
  function automatic void offer_ahead(int lane, descriptor_t d, int count);
    beat_t beat;
    beat.either = 1'b0;
    beat.other = '0;
    beat.kept = 1'b0;
    beat.descriptor = -1;
    for (int k = 0; k < count; k++) begin
      beat.index = k;
      beat.last = (k == element_count(d) - 1);
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      store_stream[lane].push_back(beat);
      ahead_beats[lane].push_back(beat.data);
    end
  endfunction

  // Expectations go in before the PUSH write, because the first beat can come back before the
  // write's response has crossed back to hclk. A refused PUSH takes them out again. With staged
  // set, only the PUSH is written and words 0 to 6 are those already in DESC.
  task automatic push_as(int lane, descriptor_t d, memory_image view, output bit accepted,
                        input longint wrong_last = -1, input bit staged = 1'b0);
    int        id;
    int        load_mark;
    int        store_mark;
    line_data_t stored [$];   // the engine may take beats before the PUSH completes
    longint    count;
    beat_t     beat;
    line_data_t data;

    load_mark = expected_loads[lane].size();
    store_mark = store_stream[lane].size();
    count = element_count(d);
    descriptors_pushed++;

    beat.either = 1'b0;
    beat.other = '0;
    beat.kept = 1'b0;
    if (descriptor_valid(d)) begin
      for (longint k = 0; k < count; k++) begin
        beat.descriptor = descriptors_pushed;
        beat.index = k;
        beat.last = (k == count - 1) || (k == wrong_last);
        if (d.store && ahead_beats[lane].size() > 0) begin
          stored.push_back(ahead_beats[lane].pop_front());
        end else if (d.store) begin
          data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          beat.data = data;
          store_stream[lane].push_back(beat);
          stored.push_back(data);
        end else begin
          beat.data = load_beat(view, d, k);
          expected_loads[lane].push_back(beat);
        end
      end
    end

    if (!staged)
      for (int word = 0; word < 7; word++)
        void'(ahb_queue(desc_register(lane, word), 1'b1, descriptor_word(d, word)));
    id = ahb_queue(push_register(lane), 1'b1, descriptor_word(d, 7));
    ahb_wait(id);
    if (!staged)
      for (int word = 0; word < 7; word++)
        if (ahb_results[id - 7 + word].error || ahb_results[id - 7 + word].aborted)
          fail($sformatf("DESC word %0d of lane %0d was refused", word, lane));

    accepted = !ahb_results[id].error && !ahb_results[id].aborted;
    if (!accepted) begin
      while (expected_loads[lane].size() > load_mark)
        void'(expected_loads[lane].pop_back());
      while (store_stream[lane].size() > store_mark)
        void'(store_stream[lane].pop_back());
    end else if (!descriptor_valid(d))
      expected_error[lane] = 1'b1;
    else if (d.store)
      foreach (stored[k])
        store_beat(reference, d, longint'(k), stored[k]);
  endtask

  task automatic push(int lane, descriptor_t d);
    bit accepted;
    push_as(lane, d, reference, accepted);
    if (!accepted)
      fail($sformatf("PUSH to lane %0d was refused", lane));
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_streams(int limit = 10000);
    int waited = 0;
    bit busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (expected_loads[lane].size() > 0 || store_stream[lane].size() > 0)
          busy = 1'b1;
      if (busy) begin
        if (waited >= limit) begin
          for (int lane = 0; lane < LANES; lane++)
            if (expected_loads[lane].size() > 0 || store_stream[lane].size() > 0)
              fail($sformatf("lane %0d stopped with %0d load beats and %0d store beats left", lane,
                             expected_loads[lane].size(), store_stream[lane].size()));
          clear_traffic();
          return;
        end
        @(posedge clk);
        waited++;
      end
    end
  endtask

  function automatic bit [7:0] lane_status(bit [31:0] lstat, int lane);
    return lstat[8*lane +: 8];
  endfunction

  task automatic wait_stores_done(int lane);
    bit [31:0] lstat;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_LSTAT, lstat);
      if (lstat[8*lane + 1])
        return;
    end
    fail($sformatf("lane %0d never showed stores done", lane));
  endtask

  // All streams finished, every lane idle with stores done, drains given time, then memory compared.
  task automatic wait_quiet();
    bit [31:0] lstat;
    bit settled = 1'b0;
    line_address_t line;

    wait_streams();
    for (int poll = 0; poll < 200 && !settled; poll++) begin
      reg_read(REG_LSTAT, lstat);
      settled = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_status(lstat, lane)[0] || !lane_status(lstat, lane)[1] || lane_status(lstat, lane)[7:3] != 5'd0)
          settled = 1'b0;
    end
    if (!settled)
      fail($sformatf("lanes never settled, LSTAT %08h", lstat));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_status(lstat, lane)[2] != expected_error[lane])
        fail($sformatf("lane %0d error flag is %0d, expected %0d", lane, lane_status(lstat, lane)[2],
                       expected_error[lane]));

    wait_cycles(200);
    if (scratchpad.first_difference(reference, line))
      fail($sformatf("scratchpad line %07h differs from the model: %s", line,
                     first_byte_difference(scratchpad.read_line(line), reference.read_line(line))));
  endtask

  // FIGURES
  // The window runs from the latest first transfer of the four lanes to the earliest last transfer.
  // Transfers are counted at clk edges, so a window of edges first to last inclusive lasts
  // (last - first + 1) clk periods and every transfer sampled at those edges counts.
  task automatic stream_window(output longint first, output longint last, output longint transfers);
    first = 0;
    last = 64'h7FFF_FFFF_FFFF_FFFF;
    transfers = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (load_cycles[lane].size() == 0) begin
        fail($sformatf("lane %0d moved nothing in the measured window", lane));
        last = first - 1;
        return;
      end
      if (load_cycles[lane][0] > first)
        first = load_cycles[lane][0];
      if (load_cycles[lane][load_cycles[lane].size() - 1] < last)
        last = load_cycles[lane][load_cycles[lane].size() - 1];
    end
    for (int lane = 0; lane < LANES; lane++)
      foreach (load_cycles[lane][i])
        if (load_cycles[lane][i] >= first && load_cycles[lane][i] <= last)
          transfers++;
  endtask

  // Longest run of cycles without a transfer between a lane's first and last transfer.
  function automatic longint longest_gap(int lane, int from_index, int to_index);
    longint gap = 0;
    for (int i = from_index + 1; i <= to_index && i < load_cycles[lane].size(); i++)
      if (load_cycles[lane][i] - load_cycles[lane][i - 1] - 1 > gap)
        gap = load_cycles[lane][i] - load_cycles[lane][i - 1] - 1;
    return gap;
  endfunction

  // ADDRESS REGIONS
  // Each lane works in its own megabyte so that lanes meet only where a test wants them to.
  function automatic bit [31:0] region(int lane, int part = 0);
    return 32'h0100_0000 + 32'h0010_0000 * lane + 32'h0001_0000 * part;
  endfunction

  // Lines between the lanes' unit-stride streams. +phase_lines=1 gives the ECO revision the
  // base revision's spacing, to measure what the XOR mapping costs there.
  int phase_lines = PHASE_LINES;

  initial
    void'($value$plusargs("phase_lines=%d", phase_lines));

  // Base of lane l's unit-stride stream, so that lanes released together use different groups
  function automatic bit [31:0] phased_base(int lane, int part = 0);
    return region(lane, part) + 32'(64 * phase_lines * lane);
  endfunction

  // The address moved to the line of bank group g among the four that share its upper bits
  function automatic bit [31:0] at_group(bit [31:0] address, int group);
    return {line_of_group(line_of(address), group), address[5:0]};
  endfunction

  // Strided walk of count elements on the lines of one bank group, starting at base. A walk
  // longer than a lane's megabyte wraps in it, so that it stays clear of other lanes.
  function automatic descriptor_t group_walk(bit store, bit [31:0] base, int size_log2, int count);
    descriptor_t d = strided_descriptor(store, base, size_log2, count, 1, 1, 1, GROUP_STRIDE, 0, 0, 0);
    if (longint'(count) * GROUP_STRIDE > 64'h10_0000)
      d.wrap_log2 = 5'd20;
    return d;
  endfunction

  // RESETS
  task automatic core_reset_assert();
    #(clk_period * 0.37);
    rst_n = 1'b0;
    core_reset_fall = cycle;
    clear_traffic();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = cycle;
    reference.copy_from(scratchpad);
    for (int lane = 0; lane < LANES; lane++)
      expected_error[lane] = 1'b0;
  endtask

  task automatic fabric_reset_assert();
    #(HCLK_PERIOD * 0.41);
    hresetn = 1'b0;
  endtask

  // hresetn rises at the next hclk edge, together with the first queued address phase
  task automatic fabric_reset_release();
    ahb_release = 1'b1;
    @(posedge hclk);
  endtask

  task automatic start_up();
    default_settings();
    clear_traffic();
    clear_statistics();
    scratchpad.clear();
    reference.clear();
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      expected_error[lane] = 1'b0;
    for (int i = 0; i < 256; i++)
      tag_outstanding[i] = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(12);
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge hclk);
    fabric_reset_release();
    wait_cycles(16);
    checking = 1'b1;
  endtask

  // ===========================================================================
  // TESTS
  // ===========================================================================

  task automatic release_all();
    clear_statistics();
    reg_write(REG_HOLD, 32'h0);
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit [31:0] lstat;
    longint first;
    longint last;
    longint transfers;

    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, phased_base(lane), 2000));
    reg_read(REG_LSTAT, lstat);
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_status(lstat, lane)[0] || lane_status(lstat, lane)[2])
        fail($sformatf("held lane %0d with a descriptor shows status %02h", lane, lane_status(lstat, lane)));
    release_all();
    wait_cycles(600);
    reg_read(REG_LSTAT, lstat);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_status(lstat, lane) != 8'h03)
        fail($sformatf("streaming lane %0d shows status %02h", lane, lane_status(lstat, lane)));
    wait_quiet();

    stream_window(first, last, transfers);
    if (last >= first) begin
      $display("all four lanes stream from cycle %0d to %0d, %0d beats", first, last, transfers);
      $display("FIGURE unit_stride_gb_per_s %0.2f", real'(transfers) * 64.0 / (real'(last - first + 1) * clk_period));
    end
  endtask

  // STRIDED
  // Transposed tiles of eight rows of one line each: the inner loop walks down a column.
  function automatic descriptor_t tile_walk(int kind, bit [31:0] base);
    case (kind)
      0:       return exchanged(strided_descriptor(1'b0, base, 2, 8, 16, 4, 1, 4, 64, 512, 0), 0, 1);
      1:       return exchanged(strided_descriptor(1'b0, base, 3, 8, 8, 8, 1, 8, 64, 512, 0), 0, 1);
      default: return exchanged(strided_descriptor(1'b0, base, 4, 8, 4, 8, 2, 16, 64, 512, 4096), 0, 1);
    endcase
  endfunction

  task automatic test_strided();
    longint first;
    longint last;
    longint transfers;

    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      for (int part = 0; part < 3; part++)
        push(lane, tile_walk((lane + part) % 3, region(lane, part)));
    release_all();
    wait_quiet();

    stream_window(first, last, transfers);
    if (last >= first) begin
      $display("all four lanes stream from cycle %0d to %0d, %0d elements", first, last, transfers);
      $display("FIGURE strided_elements_per_lane_cycle %0.4f", real'(transfers) / (4.0 * real'(last - first + 1)));
    end
  endtask

  // STORES
  task automatic test_stores();
    descriptor_t   wrapped;
    line_address_t line;
    longint        last_write;
    longint        longest;
    int            group;
    int            writes;

    // One lane alone streams aligned beats at the merge partition's rate of one partial write
    // every two cycles. The first 16 beats are left out, since the lane can take some ahead.
    clear_statistics();
    push(0, unit_descriptor(1'b1, region(0, 2), 64));
    wait_for_stores(0);
    $display("FIGURE store_beats_per_cycle %0.3f", 47.0 / real'(store_cycles[0][63] - store_cycles[0][16]));
    if (store_cycles[0][63] - store_cycles[0][16] > 2 * 47 + 2)
      fail($sformatf("47 aligned store beats took %0d cycles", store_cycles[0][63] - store_cycles[0][16]));

    // A store wrapped into one line merges every two cycles without a break, and its entry must
    // still drain within 128 cycles of opening. Consecutive drains are held to 128 cycles and a
    // few for the drain pick. The first is counted from the engine's first beat, and 20 cycles
    // are left for the store path up to the same-line check and from the drain pick to the port,
    // which the interface does not bound for writes.
    line = line_of(region(0, 3));
    group = bank_group(line);
    wrapped = strided_descriptor(1'b1, region(0, 3), 2, 16, 40, 1, 1, 4, 64, 0, 0);
    wrapped.wrap_log2 = 5'd6;
    push(0, wrapped);
    wait_for_stores(0);
    longest = 0;
    writes = 0;
    last_write = store_cycles[0][64];
    foreach (request_lines[group][i])
      if (request_lines[group][i] == line && request_writes[group][i]) begin
        writes++;
        if (writes == 1 && request_cycles[group][i] - last_write > 128 + 20)
          fail($sformatf("the wrapped line first drained %0d cycles after its first beat",
                         request_cycles[group][i] - last_write));
        if (writes > 1 && request_cycles[group][i] - last_write > longest)
          longest = request_cycles[group][i] - last_write;
        last_write = request_cycles[group][i];
      end
    $display("%0d drains of the wrapped line, at most %0d cycles apart", writes, longest);
    if (writes < 9 || longest > 128 + 4)
      fail($sformatf("a line written without a break drained %0d times, up to %0d cycles apart", writes, longest));
    wait_quiet();

    store_valid_percent[2] = 70;

    // read after write and write after read in one lane
    push(0, unit_descriptor(1'b1, region(0), 64));
    push(0, unit_descriptor(1'b0, region(0), 64));
    push(1, strided_descriptor(1'b1, region(1), 2, 256, 1, 1, 1, 4, 0, 0, 0));
    push(1, tile_walk(0, region(1)));
    push(2, unit_descriptor(1'b0, region(2), 40));
    push(2, strided_descriptor(1'b1, region(2) + 8, 3, 32, 1, 1, 1, 72, 0, 0, 0));
    push(2, unit_descriptor(1'b0, region(2), 40));
    push(3, unit_descriptor(1'b1, region(3) + 5, 40));
    push(3, unit_descriptor(1'b0, region(3), 41));
    push(3, unit_descriptor(1'b0, region(3) + 5, 40));
    push(3, strided_descriptor(1'b1, region(3, 1), 4, 2, 16, 1, 1, 32, 128, 0, 0));
    push(3, strided_descriptor(1'b1, region(3, 1) + 16, 4, 2, 16, 1, 1, 32, 128, 0, 0));
    push(3, unit_descriptor(1'b0, region(3, 1), 32));
    wait_streams();

    // another lane reads after a barrier on stores done
    push(0, strided_descriptor(1'b1, region(0, 1), 1, 16, 16, 1, 1, 2, 64, 0, 0));
    wait_streams();
    wait_stores_done(0);
    push(1, unit_descriptor(1'b0, region(0, 1), 16));
    push(2, strided_descriptor(1'b0, region(0, 1) + 2, 1, 8, 16, 1, 1, 4, 64, 0, 0));
    wait_quiet();
  endtask

  // BACKPRESSURE
  // With the XOR mapping, a lane that has fallen behind meets the others on the ports until it
  // is a multiple of 64 lines behind them, so lanes 1 to 3 end before lane 0's rate is measured.
  // +backpressure_others=1600 keeps them streaming, to measure that cost.
  int backpressure_others = XOR_BANK_SELECT ? 380 : 1600;

  initial
    void'($value$plusargs("backpressure_others=%d", backpressure_others));

  task automatic test_backpressure();
    longint released;
    longint stall_from;
    longint contention = 64'h7FFF_FFFF_FFFF_FFFF;
    int     covered;
    int     recovered;

    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, phased_base(lane), lane == 0 ? 1600 : backpressure_others));
    release_all();
    released = cycle;
    stall_from = released + 300;
    load_stall_from[0] = stall_from;
    load_stall_until[0] = stall_from + 20;
    while (cycle < stall_from + 400)
      @(posedge clk);
    load_ready_period[0] = 100;
    wait_quiet();

    // Lanes released together request different groups in every cycle until lane 0's request
    // stream first pauses. After that lane 0 can meet another lane on a port, and the rates
    // promise nothing while returns wait on contention. Lanes 1 to 3 must therefore deliver
    // every line requested before that point without a gap.
    for (int i = 1; i < read_request_cycles[0].size(); i++)
      if (read_request_cycles[0][i] - read_request_cycles[0][i - 1] > 1) begin
        contention = read_request_cycles[0][i];
        break;
      end
    if (contention < stall_from)
      fail($sformatf("lane 0 paused its requests at cycle %0d before its engine stalled", contention));
    for (int lane = 1; lane < LANES; lane++) begin
      covered = 0;
      foreach (read_request_cycles[lane][i])
        if (read_request_cycles[lane][i] < contention)
          covered++;
      if (covered < 300)
        fail($sformatf("lane %0d had only %0d reads before contention", lane, covered));
      if (longest_gap(lane, 0, covered - 1) != 0)
        fail($sformatf("lane %0d left a gap of %0d cycles while lane 0 stalled", lane,
                       longest_gap(lane, 0, covered - 1)));
      $display("lane %0d: %0d lines gap-free through the 20-cycle stall, longest gap over the run %0d",
               lane, covered, longest_gap(lane, 0, load_cycles[lane].size() - 1));
    end
    $display("lane 0 pauses its requests at cycle %0d, engine stalled from %0d", contention, stall_from);

    // Lane 0 itself must be back to streaming after the long stall. Contention costs a few
    // cycles in a hundred; a lane that stages every line after a stall runs at half rate.
    recovered = 0;
    foreach (load_cycles[0][i])
      if (load_cycles[0][i] >= stall_from + 120 && load_cycles[0][i] < stall_from + 400)
        recovered++;
    $display("lane 0 delivers %0.3f lines a cycle after the 20-cycle stall", real'(recovered) / 280.0);
    if (recovered < 252)
      fail($sformatf("lane 0 delivered %0d lines in the 280 cycles after its stall", recovered));
  endtask

  // DRAIN TIMING
  // A lone line written in a short burst drains once, 17 cycles after its last store beat: 8 idle
  // cycles, the lane and merge pipes, and the three steps of the drain choice. The count is held
  // exactly, so that an entry that turns eligible early or late shows up.
  localparam int DRAIN_CYCLES = 17;

  task automatic drain_probe(int lane, bit [31:0] address, int entry, string what);
    line_address_t line = line_of(address);
    int            group = bank_group(line);
    int            mark = request_lines[group].size();
    int            writes = 0;
    int            found = -1;
    longint        last_beat;
    longint        latency;

    push(lane, strided_descriptor(1'b1, address, 2, 6, 1, 1, 1, 8, 0, 0, 0));
    wait_for_stores(lane);
    last_beat = store_cycles[lane][store_cycles[lane].size() - 1];
    wait_cycles(DRAIN_CYCLES + 30);
    for (int i = mark; i < request_lines[group].size(); i++)
      if (request_lines[group][i] == line && request_writes[group][i]) begin
        writes++;
        if (found < 0)
          found = i;
      end
    if (writes != 1) begin
      fail($sformatf("%s: line %07h drained %0d times", what, line, writes));
      return;
    end
    latency = request_cycles[group][found] - last_beat;
    $display("%s: entry %0d drained %0d cycles after the last beat", what, request_tags[group][found][5:0], latency);
    if (entry >= 0 && request_tags[group][found][5:0] != 6'(entry))
      fail($sformatf("%s: the write used entry %0d, so the case no longer reaches entry %0d", what,
                     request_tags[group][found][5:0], entry));
    if (request_masks[group][found] != 64'h0000_0F0F_0F0F_0F0F)
      fail($sformatf("%s: drain mask %016h", what, request_masks[group][found]));
    if (latency != DRAIN_CYCLES)
      fail($sformatf("%s: drain %0d cycles after the last beat, expected %0d", what, latency, DRAIN_CYCLES));
  endtask

  // The ECO revision starts the fill lines 20 lines into their block, which keeps the long walks
  // of the XOR mapping off line A.
  localparam int FILL_OFFSET = XOR_BANK_SELECT ? 1280 : 0;

  // Lane 0 writes one byte to each of count new lines of bank group 0
  task automatic fill_entries(int count, inout int filled);
    push(0, group_walk(1'b1, at_group(region(0, 7) + FILL_OFFSET + 32'(GROUP_STRIDE * filled), 0), 0, count));
    filled += count;
    wait_for_stores(0);
    wait_cycles(12);
  endtask

  // An ordinary drain waits while new reads wait for its port, and still leaves exactly once. Lane 0
  // reads 48 lines of group 1, one a cycle, while lane 2 writes the line at address, which takes
  // the given entry and turns eligible while the reads still wait. The entry holds no held read and
  // fewer than 48 entries are in use, and it cannot expire within 64 cycles of its first beat, so
  // until then it must not leave ahead of any of the reads.
  task automatic drain_beside_reads(bit [31:0] address, int entry);
    line_address_t line = line_of(address);
    int            mark = request_lines[1].size();
    int            writes = 0;
    int            ahead = 0;
    int            found = -1;
    longint        first_beat;
    longint        last_beat;
    longint        last_read = -1;
    longint        gap = 0;

    reg_write(REG_HOLD, 32'h5);
    push(0, group_walk(1'b0, at_group(region(0, 9), 1), 2, 48));
    push(2, strided_descriptor(1'b1, address, 2, 6, 1, 1, 1, 8, 0, 0, 0));
    release_all();
    while (expected_loads[0].size() > 0)
      @(posedge clk);
    wait_for_stores(2);

    // release_all cleared the beat records, so lane 2's beats start at index 0
    first_beat = store_cycles[2][0];
    last_beat = store_cycles[2][store_cycles[2].size() - 1];
    wait_cycles(DRAIN_CYCLES + 30);
    for (int i = mark; i < request_lines[1].size(); i++)
      if (request_writes[1][i] && request_lines[1][i] == line) begin
        writes++;
        if (found < 0)
          found = i;
      end
      else if (!request_writes[1][i] && request_tags[1][i][7:6] == 2'd0) begin
        if (found < 0)
          ahead++;
        if (last_read >= 0 && request_cycles[1][i] - last_read - 1 > gap)
          gap = request_cycles[1][i] - last_read - 1;
        last_read = request_cycles[1][i];
      end
    $display("drain beside reads: line %07h drained %0d times, after %0d of lane 0's 48 reads", line, writes, ahead);
    if (writes != 1) begin
      fail($sformatf("drain beside reads: line %07h drained %0d times", line, writes));
      return;
    end
    if (request_tags[1][found][5:0] != 6'(entry))
      fail($sformatf("drain beside reads: the write used entry %0d, so the case no longer reaches entry %0d",
                     request_tags[1][found][5:0], entry));

    // the reads must still wait once the entry is eligible, one a cycle, or the case is void
    if (last_read <= last_beat + DRAIN_CYCLES || gap > 1)
      fail($sformatf("drain beside reads, entry %0d: lane 0's reads ended %0d cycles after the last beat with gaps up to %0d cycles, so they no longer wait while the entry is eligible",
                     entry, last_read - last_beat, gap));
    if (ahead < 48 && request_cycles[1][found] - first_beat < 64)
      fail($sformatf("drain beside reads: entry %0d left port 1 %0d cycles after its first beat, ahead of %0d of lane 0's reads; an entry that has not expired, with no held read and fewer than 48 entries in use, must wait while a read waits for its port",
                     entry, request_cycles[1][found] - first_beat, 48 - ahead));
  endtask

  // Port 0 is withheld, so lines of group 0 stay pending and fill the entries from 0 up. Probes on
  // port 1 then take the next entry, and a line of group 0 gets a second entry behind a held read.
  // Entry 17 also takes a write beside a stream of reads, as entry 46 does later.
  task automatic pending_entries_by_number();
    bit [31:0] line_a = region(0, 8);
    int        mark;
    int        filled = 0;
    int        order [$];

    withhold_credits(0, 3);
    mark = request_lines[0].size();
    drain_probe(2, at_group(region(2, 7), 1), 0, "probe with no entry in use");
    fill_entries(1, filled);
    drain_probe(2, at_group(region(2, 7) + 256, 1), 1, "probe with 1 entry in use");
    fill_entries(1, filled);
    drain_probe(2, at_group(region(2, 7) + 1280, 1), 2, "probe with 2 entries in use");
    for (int entry = 3; entry <= 22; entry++) begin
      fill_entries(1, filled);
      drain_probe(2, at_group(region(2, 7) + 32'(256 * (entry + 14)), 1), entry,
                  $sformatf("probe with %0d entries in use", entry));
      if (entry == 17)
        drain_beside_reads(at_group(region(2, 7) + 32'(256 * 44), 1), 17);
    end
    fill_entries(1, filled);

    push(0, strided_descriptor(1'b1, line_a, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(20);
    push(1, unit_descriptor(1'b0, line_a, 1));
    wait_cycles(30);
    drain_probe(2, at_group(region(2, 9) + 256, 1), 24, "probe with 24 entries in use");
    push(0, strided_descriptor(1'b1, line_a + 4, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(12);

    fill_entries(2, filled);
    drain_probe(2, at_group(region(2, 7) + 512, 1), 27, "probe with 27 entries in use");
    fill_entries(2, filled);
    drain_probe(2, at_group(region(2, 7) + 768, 1), 29, "probe with 29 entries in use");
    for (int entry = 30; entry <= 40; entry++) begin
      fill_entries(1, filled);
      drain_probe(2, at_group(region(2, 7) + 32'(256 * (entry - 24)), 1), entry,
                  $sformatf("probe with %0d entries in use", entry));
    end
    for (int entry = 41; entry <= 46; entry++) begin
      fill_entries(1, filled);
      drain_probe(2, at_group(region(2, 7) + 32'(256 * (entry - 4)), 1), entry,
                  $sformatf("probe with %0d entries in use", entry));
    end
    drain_beside_reads(at_group(region(2, 7) + 32'(256 * 43), 1), 46);
    port_stalled[0] = 1'b0;
    wait_quiet();

    // two entries of line A drain in order, with the held read between them
    for (int i = mark; i < request_lines[0].size(); i++)
      if (request_lines[0][i] == line_of(line_a))
        order.push_back(request_writes[0][i]);
    if (order.size() != 3 || order[0] != 1 || order[1] != 0 || order[2] != 1)
      fail($sformatf("line %07h left port 0 as %p (1 write, 0 read), expected write, read, write",
                     line_of(line_a), order));
  endtask

  // A port with one credit left still sends a request that comes after an idle spell
  task automatic last_credit();
    int mark;
    for (int group = 0; group < GROUPS; group++) begin
      mark = request_lines[group].size();
      port_stalled[group] = 1'b1;
      push(3, group_walk(1'b0, at_group(region(3, 12), group), 2, PORT_CREDITS - 1));
      wait_cycles(100);
      push(1, strided_descriptor(1'b0, at_group(region(1, 12), group), 2, 1, 1, 1, 1, 0, 0, 0, 0));
      wait_cycles(60);
      if (request_lines[group].size() - mark != PORT_CREDITS)
        fail($sformatf("port %0d sent %0d requests on its %0d credits", group, request_lines[group].size() - mark,
                       PORT_CREDITS));
      port_stalled[group] = 1'b0;
      wait_quiet();
    end
  endtask

  // A port without credits holds back no drain of another bank group
  task automatic drains_beside_empty_port();
    withhold_credits(2, 3);
    drain_probe(2, region(2, 9), -1, "group 0 drain while port 2 has no credit");
    port_stalled[2] = 1'b0;
    wait_quiet();
    withhold_credits(3, 3);
    drain_probe(2, region(2, 9) + 64, -1, "group 1 drain while port 3 has no credit");
    port_stalled[3] = 1'b0;
    wait_quiet();
  endtask

  // A held read's drain goes ahead of a stream of new reads on its port. Lane 3 reads 48 lines of
  // group 0, one a cycle, while lane 1 writes line A of group 0 and reads it back, and port 2 has
  // no credit. Lane 1's write, its held read and the three steps of the drain choice take about
  // ten cycles, so the drain must leave port 0 well inside lane 3's stream.
  task automatic first_class_drain_beside_reads();
    bit [31:0] address = at_group(region(1, 15) + 32'(256 * 3), 0);
    int        mark = request_lines[0].size();
    int        ahead = 0;
    int        behind = 0;
    int        drain_index = -1;

    withhold_credits(2, 0);
    reg_write(REG_HOLD, 32'hA);
    push(3, group_walk(1'b0, at_group(region(3, 15), 0), 2, 48));
    push(1, strided_descriptor(1'b1, address + 20, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    push(1, unit_descriptor(1'b0, address, 1));
    wait_cycles(20);
    release_all();
    while (expected_loads[1].size() > 0 || expected_loads[3].size() > 0)
      @(posedge clk);
    wait_cycles(20);
    for (int i = mark; i < request_lines[0].size(); i++)
      if (request_writes[0][i] && request_lines[0][i] == line_of(address) && drain_index < 0)
        drain_index = i;
      else if (!request_writes[0][i] && request_tags[0][i][7:6] == 2'd3) begin
        if (drain_index < 0)
          ahead++;
        else
          behind++;
      end
    $display("held read's drain on port 0 after %0d and before %0d reads of lane 3", ahead, behind);
    if (drain_index < 0 || ahead > 16)
      fail($sformatf("a held read's drain left port 0 after %0d of lane 3's 48 reads", ahead));
    port_stalled[2] = 1'b0;
    wait_quiet();
  endtask

  // An entry above 48 that outlives a full buffer drains by its idle age. Ports 0 and 1 are
  // withheld while lane 0 fills entries 0 to 55 with lines of group 0 and entry 56 with line P of
  // group 1. Port 0 then executes 12 requests, so 12 drains take the buffer below 48 entries, and
  // port 1 gets its credits back. P has been idle for more than 8 cycles, so it must drain within
  // the credit return and the drain choice, well before its 64-cycle expiry could start it.
  task automatic idle_drain_above_full();
    bit [31:0] address = region(0, 15) + 64;
    int        filled = 0;
    int        mark;
    int        found = -1;
    longint    released;

    withhold_credits(0, 3);
    withhold_credits(1, 2);
    fill_entries(56, filled);
    mark = request_lines[1].size();
    push(0, strided_descriptor(1'b1, address, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(8);
    port_release[0] = 12;
    wait_cycles(24);
    released = cycle;
    port_stalled[1] = 1'b0;
    wait_cycles(40);
    for (int i = mark; i < request_lines[1].size(); i++)
      if (request_writes[1][i] && request_lines[1][i] == line_of(address) && found < 0)
        found = i;
    if (found < 0)
      fail($sformatf("line %07h of entry 56 did not drain within 40 cycles of port 1's credits", line_of(address)));
    else begin
      $display("entry %0d drained %0d cycles after port 1's credits came back", request_tags[1][found][5:0],
               request_cycles[1][found] - released);
      if (request_tags[1][found][5:0] != 6'd56)
        fail($sformatf("line %07h used entry %0d, so the case no longer reaches entry 56", line_of(address),
                       request_tags[1][found][5:0]));
      if (request_cycles[1][found] - released > 16)
        fail($sformatf("idle entry 56 drained %0d cycles after port 1's credits came back",
                       request_cycles[1][found] - released));
    end
    port_stalled[0] = 1'b0;
    wait_quiet();
  endtask

  // An entry above 47 takes its age from its writes like any other once fewer than 48 are in use.
  // Ports 0 and 1 are withheld while lane 0 fills the entries below the given one with lines of
  // group 0 and the entry itself with line P of group 1. Port 0 then executes enough requests to
  // leave 40 entries in use, lane 0 writes P again in a short burst, and port 1 gets its credits
  // back. P must drain exactly as a probe does, DRAIN_CYCLES after the burst's last beat.
  task automatic aged_drain_above_full(int entry);
    bit [31:0]     address = at_group(region(0, 14) + 32'(256 * entry), 1);
    line_address_t line = line_of(address);
    int            filled = 0;
    int            mark;
    int            writes = 0;
    int            found = -1;
    longint        last_beat;
    longint        latency;

    withhold_credits(0, 3);
    withhold_credits(1, 2);
    fill_entries(entry, filled);
    push(0, strided_descriptor(1'b1, address + 40, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    port_release[0] = entry - 39;
    push(0, strided_descriptor(1'b1, address, 2, 6, 1, 1, 1, 8, 0, 0, 0));
    wait_for_stores(0);
    last_beat = store_cycles[0][store_cycles[0].size() - 1];
    mark = request_lines[1].size();
    port_stalled[1] = 1'b0;
    wait_cycles(DRAIN_CYCLES + 30);
    for (int i = mark; i < request_lines[1].size(); i++)
      if (request_writes[1][i] && request_lines[1][i] == line) begin
        writes++;
        if (found < 0)
          found = i;
      end
    if (writes != 1)
      fail($sformatf("aged drain of entry %0d: line %07h drained %0d times", entry, line, writes));
    else begin
      latency = request_cycles[1][found] - last_beat;
      $display("aged drain of entry %0d: drained %0d cycles after the last beat", request_tags[1][found][5:0], latency);
      if (request_tags[1][found][5:0] != 6'(entry))
        fail($sformatf("aged drain: the write used entry %0d, so the case no longer reaches entry %0d",
                       request_tags[1][found][5:0], entry));
      if (latency != DRAIN_CYCLES)
        fail($sformatf("aged drain of entry %0d: drain %0d cycles after the last beat, expected %0d", entry,
                       latency, DRAIN_CYCLES));
    end
    port_stalled[0] = 1'b0;
    wait_quiet();
  endtask

  // Lanes 1 to 3 read lines of one bank group at once while lane 0 writes a line of it. New reads
  // take the port round robin among lanes, and the write is an ordinary drain, so it waits while
  // a read waits. With stall set, the port holds back its credits for a while, after returning
  // them in the same cycles as requests.
  task automatic contended_group(int group, bit stall);
    bit [31:0] write_address = at_group(region(0, 6) + 8, group);
    int        mark = request_lines[group].size();
    int        lanes [$];
    int        last_read = -1;
    int        write_index = -1;

    reg_write(REG_HOLD, 32'hE);
    for (int lane = 1; lane < LANES; lane++)
      push(lane, group_walk(1'b0, at_group(region(lane, 6), group), 2, 40));
    release_all();
    if (stall) begin
      wait_cycles(50);
      port_stalled[group] = 1'b1;
      wait_cycles(40);
      port_stalled[group] = 1'b0;
    end
    push(0, strided_descriptor(1'b1, write_address, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_quiet();

    for (int i = mark; i < request_lines[group].size(); i++)
      if (!request_writes[group][i] && request_tags[group][i][7:6] != 2'd0) begin
        lanes.push_back(request_tags[group][i][7:6]);
        last_read = i;
      end else if (request_writes[group][i] && request_lines[group][i] == line_of(write_address))
        write_index = i;
    if (lanes.size() != 120)
      fail($sformatf("port %0d took %0d reads of lanes 1 to 3", group, lanes.size()));
    if (write_index < last_read)
      fail($sformatf("port %0d: the drain left as request %0d, before the last read at %0d", group,
                     write_index - mark, last_read - mark));
    for (int i = 2; i < 90 && i < lanes.size(); i++)
      if (lanes[i] == lanes[i - 1] || lanes[i] == lanes[i - 2] || lanes[i - 1] == lanes[i - 2]) begin
        fail($sformatf("port %0d: reads %0d to %0d came from lanes %0d, %0d, %0d, not round robin", group,
                       i - 2, i, lanes[i - 2], lanes[i - 1], lanes[i]));
        break;
      end
  endtask

  // DRAIN ORDER BY AGE IN A FULL BUFFER
  // Ports 0 and 1 are withheld while lane 0 fills entries 0 to 51 with lines of group 1, except for
  // entries 2, 3, 17 and 18, which take lines of group 0 and drain again on four credits of port 0.
  // With 48 or more entries in use every entry is eligible at once, so the drain choice ranks the
  // entries of group 0 by age alone. In each trial lane 0 writes line A and then line B of group 0
  // into the two free entries, and writes A again, one beat every few cycles, so that B holds the
  // higher entry and the older write. One credit of port 0 comes back a cycle later in each trial,
  // and the first drain must be the entry that the age rule picks.
  // A lone line leaves DRAIN_CYCLES after its beat when it turns eligible at age 8, so the age at the
  // choice is the drain's cycle less the beat, less DRAIN_CYCLES - 8. A write applied in the cycle of
  // the choice or the one before is still in the write pipe, so such an entry may or may not take part.
  localparam int AGE_TRIALS = 10;
  localparam int AGE_SETTLED = 2;

  // Age at the choice from the latest write applied by then, or -1 if none was
  function automatic int age_at_choice(longint drain_cycle, longint beats [$]);
    longint age = -1;
    foreach (beats[i])
      if (drain_cycle - beats[i] - (DRAIN_CYCLES - 8) >= 0)
        age = drain_cycle - beats[i] - (DRAIN_CYCLES - 8);
    return age > 15 ? 15 : int'(age);
  endfunction

  // The engine offers one beat at a time, so that every beat meets an empty lane pipe
  task automatic paced_beats(int lane, int count, inout longint beats [$]);
    int taken;
    for (int beat = 0; beat < count; beat++) begin
      taken = store_cycles[lane].size();
      @(negedge clk);
      store_beats_allowed[lane] = 1;
      while (store_cycles[lane].size() == taken)
        @(posedge clk);
      beats.push_back(store_cycles[lane][taken]);
    end
  endtask

  task automatic age_order_trials(int entry, int part, inout int contested);
    bit [31:0] base;
    longint    beats [$];
    longint    line_beats [2][$];
    int        age [2];
    int        mark;
    int        first;
    int        drained [2];
    int        best;
    bit        allowed;

    for (int trial = 0; trial < AGE_TRIALS; trial++) begin
      base = region(0, part) + 32'(16 * GROUP_STRIDE * trial);
      mark = request_lines[0].size();
      beats.delete();
      store_beats_allowed[0] = 0;
      push(0, group_walk(1'b1, base, 2, 2));
      push(0, strided_descriptor(1'b1, base + 8, 2, 1, 1, 1, 1, 0, 0, 0, 0));
      paced_beats(0, 3, beats);
      store_beats_allowed[0] = -1;
      line_beats[0] = '{beats[0], beats[2]};
      line_beats[1] = '{beats[1]};
      wait_cycles(trial);
      port_release[0] = 1;
      wait_cycles(30);
      port_release[0] = 1;
      wait_cycles(30);

      first = -1;
      drained = '{-1, -1};
      for (int i = mark; i < request_lines[0].size(); i++)
        for (int line = 0; line < 2; line++)
          if (request_writes[0][i] && request_lines[0][i] == line_of(base + 32'(GROUP_STRIDE * line))) begin
            if (drained[line] >= 0)
              fail($sformatf("drain order by age: line %07h drained twice", request_lines[0][i]));
            drained[line] = i;
            if (first < 0)
              first = line;
          end
      if (drained[0] < 0 || drained[1] < 0) begin
        fail($sformatf("drain order by age, entry %0d trial %0d: lines A and B did not drain on two credits",
                       entry, trial));
        continue;
      end
      for (int line = 0; line < 2; line++)
        if (request_tags[0][drained[line]][5:0] != 6'(entry - 1 + line))
          fail($sformatf("drain order by age: line %s used entry %0d, so the case no longer reaches entry %0d",
                         line == 0 ? "A" : "B", request_tags[0][drained[line]][5:0], entry));

      // oldest age group first, the lower entry within a group
      best = -1;
      for (int line = 0; line < 2; line++) begin
        age[line] = age_at_choice(request_cycles[0][drained[first]], line_beats[line]);
        if (age[line] >= AGE_SETTLED && (best < 0 || age[line] / 4 > age[best] / 4))
          best = line;
      end
      allowed = first == best || age[first] < AGE_SETTLED &&
                (best < 0 || age[first] / 4 > age[best] / 4 || age[first] / 4 == age[best] / 4 && first < best);
      if (best == 1 && age[0] >= AGE_SETTLED && allowed)
        contested++;
      $display("drain order by age, entries %0d and %0d, trial %0d: ages %0d and %0d at the choice, entry %0d first",
               entry - 1, entry, trial, age[0], age[1], entry - 1 + first);
      if (!allowed)
        fail($sformatf("drain order by age: entries %0d and %0d were %0d and %0d cycles past their last write at the choice, and entry %0d drained first",
                       entry - 1, entry, age[0], age[1], entry - 1 + first));
    end
  endtask

  // The ECO revision starts the last fill walk 8 lines later, so that it does not meet the
  // walk of 13 lines.
  localparam bit [31:0] LAST_FILL_OFFSET = XOR_BANK_SELECT ? 32'h1400 : 32'h1200;

  task automatic drain_order_by_age();
    bit [31:0] fill = region(0, 5) + 32'h8000;
    int        contested = 0;

    withhold_credits(0, 3);
    withhold_credits(1, 2);
    push(0, group_walk(1'b1, at_group(fill, 1), 2, 2));
    push(0, group_walk(1'b1, at_group(fill + 32'h0200, 0), 2, 2));
    push(0, group_walk(1'b1, at_group(fill + 32'h0200, 1), 2, 13));
    push(0, group_walk(1'b1, at_group(fill + 32'h1000, 0), 2, 2));
    push(0, group_walk(1'b1, at_group(fill + LAST_FILL_OFFSET, 1), 2, 33));
    wait_for_stores(0);
    wait_cycles(20);
    port_release[0] = 4;
    wait_cycles(40);

    age_order_trials(3, 3, contested);
    push(0, group_walk(1'b1, at_group(fill + 32'h4000, 1), 2, 2));
    wait_for_stores(0);
    wait_cycles(20);
    age_order_trials(18, 4, contested);

    port_stalled[0] = 1'b0;
    port_stalled[1] = 1'b0;
    wait_quiet();
    if (contested < 2)
      fail($sformatf("drain order by age: only %0d trials had the lower entry at a younger age group and past its write pipe, so the case no longer tests the rule",
                     contested));
  endtask

  // CREDITS
  task automatic test_credits();
    bit [31:0] line_a;
    int        mark;
    int        read_index;
    int        write_index;
    longint    waited;
    bit        back_pressure_seen;

    // A read waits for a credit on port 2 while a store of the same lane to its line drains
    port_stalled[2] = 1'b1;
    push(0, group_walk(1'b0, at_group(region(0), 2), 2, 33));
    line_a = at_group(region(0), 2) + 32 * GROUP_STRIDE;
    push(0, strided_descriptor(1'b1, line_a + 8, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    push(1, group_walk(1'b0, at_group(region(1), 1), 2, 64));
    push(3, group_walk(1'b0, at_group(region(3), 3), 2, 64));
    waited = 0;
    while ((expected_loads[1].size() > 0 || expected_loads[3].size() > 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected_loads[1].size() > 0 || expected_loads[3].size() > 0)
      fail("lanes 1 and 3 stopped while port 2 had no credits");
    wait_cycles(300);
    if (request_lines[2].size() != PORT_CREDITS)
      fail($sformatf("port 2 got %0d requests with its credits withheld", request_lines[2].size()));
    port_stalled[2] = 1'b0;
    push(0, unit_descriptor(1'b0, line_a, 1));
    wait_quiet();
    read_index = -1;
    write_index = -1;
    foreach (request_lines[2][i])
      if (request_lines[2][i] == line_of(line_a)) begin
        if (!request_writes[2][i] && read_index < 0)
          read_index = i;
        if (request_writes[2][i] && write_index < 0)
          write_index = i;
      end
    if (read_index < 0 || write_index < 0 || write_index < read_index)
      fail($sformatf("line %07h: read went out as request %0d and the write as %0d", line_of(line_a),
                     read_index, write_index));

    // A credit pulse beyond the reset value is ignored
    port_extra_credit[2] = 1'b1;
    wait_cycles(4);
    port_stalled[2] = 1'b1;
    mark = request_lines[2].size();
    push(1, group_walk(1'b0, at_group(region(1, 1), 2), 2, 40));
    wait_cycles(300);
    if (request_lines[2].size() - mark != PORT_CREDITS)
      fail($sformatf("port 2 took %0d requests after a spare credit pulse", request_lines[2].size() - mark));
    port_stalled[2] = 1'b0;
    wait_quiet();

    // Port 1 withheld and its credits used up by 32 reads: lane 3 writes line B, reads it, and
    // writes it again. The read is held on the first entry, so the second write takes an entry of
    // its own and the read returns the first write's bytes.
    port_stalled[1] = 1'b1;
    push(3, group_walk(1'b0, at_group(region(3, 4) + 1024, 1), 2, 32));
    push(3, strided_descriptor(1'b1, region(3, 4) + 64 + 4, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    push(3, unit_descriptor(1'b0, region(3, 4) + 64, 1));
    push(3, strided_descriptor(1'b1, region(3, 4) + 64 + 4, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    push(3, strided_descriptor(1'b1, region(3, 4) + 64 + 40, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    while (store_stream[3].size() > 0)
      @(posedge clk);
    wait_cycles(100);
    port_stalled[1] = 1'b0;
    push(3, unit_descriptor(1'b0, region(3, 4) + 64, 1));
    wait_quiet();

    // Every port withheld while partial writes to distinct lines fill the pending buffer
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      push(lane, strided_descriptor(1'b1, region(lane, 5) + 32'(8 * lane), 3, 60, 1, 1, 1, 64, 0, 0, 0));
    wait_cycles(600);
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, region(lane, 5), 60));
    wait_quiet();

    // four lanes on one bank group
    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      push(lane, group_walk(1'b0, at_group(region(lane, 2), 1), 2, 48));
    release_all();
    wait_quiet();

    pending_entries_by_number();
    last_credit();
    drains_beside_empty_port();
    first_class_drain_beside_reads();
    idle_drain_above_full();
    for (int entry = 47; entry <= 63; entry++)
      aged_drain_above_full(entry);
    contended_group(2, 1'b1);
    contended_group(3, 1'b0);
    contended_group(0, 1'b0);
    drain_order_by_age();
    scarce_port_drain();

    // returns of every port for one lane at once
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b1;
    push(2, unit_descriptor(1'b0, region(2, 3), 96));
    wait_cycles(150);
    back_pressure_seen = 1'b0;
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b0;
    fork
      begin
        while (expected_loads[2].size() > 0) begin
          @(posedge clk);
          for (int group = 0; group < GROUPS; group++)
            if (sp_rsp_valid[group] && !sp_rsp_ready[group])
              back_pressure_seen = 1'b1;
        end
      end
    join
    if (!back_pressure_seen)
      fail("no return buffer filled while four ports returned to one lane");
    wait_quiet();
  endtask

  // UNALIGNED
  task automatic test_unaligned();
    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 10;
      port_latency_max[group] = 45;
      port_shuffle[group] = 1'b1;
    end
    load_ready_percent[1] = 80;

    push(0, unit_descriptor(1'b0, region(0) + 1, 100));
    push(0, strided_descriptor(1'b0, region(0, 1) + 6, 1, 128, 1, 1, 1, 8, 0, 0, 0));
    push(1, unit_descriptor(1'b0, region(1) + 63, 100));
    push(1, unit_descriptor(1'b0, region(1, 1) + 32, 50));
    push(2, strided_descriptor(1'b0, region(2), 2, 256, 1, 1, 1, 8, 0, 0, 0));
    push(2, strided_descriptor(1'b0, region(2, 1) + 8, 3, 16, 16, 1, 1, 8, 192, 0, 0));
    push(3, unit_descriptor(1'b1, region(3, 1) + 17, 20));
    push(3, unit_descriptor(1'b0, region(3, 1) + 17, 20));
    push(3, unit_descriptor(1'b0, region(3, 1), 21));
    push(3, strided_descriptor(1'b1, region(3, 2) + 40, 3, 64, 1, 1, 1, 8, 0, 0, 0));
    push(3, unit_descriptor(1'b0, region(3, 2) + 9, 9));
    wait_quiet();
  endtask

  // CORE RESET
  typedef struct {
    int        id;
    bit [31:0] address;
    bit        write;
    bit        core;
  } stream_entry_t;

  function automatic void expect_probe(descriptor_t probe);
    for (int n = 0; n < 400; n++)
      expected_loads[1].push_back('{load_beat(reference, probe, n % 2), n % 2 == 1, -1, n % 2, 1'b0, '0, 1'b0});
  endfunction

  task automatic test_corereset();
    descriptor_t   probe;
    stream_entry_t entries [$];
    stream_entry_t entry;
    ahb_result_t   result;
    real           fall_time;
    real           rise_time;
    bit            status_checked;
    bit            pushed_after;
    int            processed;
    int            lane_one_pushes;
    int            delivered;
    bit [31:0]     lstat;

    for (int lane = 0; lane < 3; lane++)
      if (lane != 1)
        push(lane, unit_descriptor(1'b0, phased_base(lane), 1500));
    push(3, unit_descriptor(1'b1, region(3), 300));
    push(3, unit_descriptor(1'b0, region(3, 1), 1000));
    wait_cycles(150);

    // lane 2 is held in mid-stream, so the reset must also clear HOLD
    reg_write(REG_HOLD, 32'h4);
    wait_cycles(150);
    if (load_cycles[2].size() > 0 && load_cycles[2][load_cycles[2].size() - 1] < cycle - 50)
      note("lane 2 paused under HOLD");
    else
      fail("lane 2 kept streaming under HOLD");

    // Lane 1 is sent the same two-beat load over and over, so a torn or replayed descriptor
    // shows up as wrong data or extra beats. Its engine expects the pattern without end, and
    // the beats are counted afterwards.
    probe = unit_descriptor(1'b0, region(1, 4) + 64, 2);
    expect_probe(probe);
    fall_time = -1.0;
    rise_time = -1.0;
    status_checked = 1'b0;
    pushed_after = 1'b0;
    processed = 0;
    lane_one_pushes = 0;

    fork
      // an access in every hclk cycle through the reset and after it
      begin
        for (int round = 0; round < 24; round++) begin
          for (int word = 0; word < 7; word++)
            entries.push_back('{ahb_queue(desc_register(1, word), 1'b1, descriptor_word(probe, word)),
                                desc_register(1, word), 1'b1, 1'b0});
          entries.push_back('{ahb_queue(push_register(1), 1'b1, descriptor_word(probe, 7)),
                              push_register(1), 1'b1, 1'b1});
          entries.push_back('{ahb_queue(REG_LSTAT, 1'b0, '0), REG_LSTAT, 1'b0, 1'b1});
          entries.push_back('{ahb_queue(REG_FSTAT, 1'b0, '0), REG_FSTAT, 1'b0, 1'b0});
          entries.push_back('{ahb_queue(REG_HOLD, 1'b0, '0), REG_HOLD, 1'b0, 1'b1});
          entries.push_back('{ahb_queue(REG_ID, 1'b0, '0), REG_ID, 1'b0, 1'b0});
          while (ahb_pending.size() > 4)
            @(posedge hclk);
        end
      end

      // the core reset, asserted between clk edges in the middle of a descriptor
      begin
        repeat (40) @(posedge hclk);
        core_reset_assert();
        fall_time = $realtime;
        expect_probe(probe);
        wait_cycles(40);
        core_reset_release();
        rise_time = $realtime;
      end

      // responses, judged as they complete
      begin
        while (processed < 24 * 12) begin
          while (entries.size() == 0 || ahb_done <= entries[0].id)
            @(posedge hclk);
          entry = entries.pop_front();
          result = ahb_results[entry.id];
          processed++;
          if (result.waits > 16)
            fail($sformatf("access to %03h waited %0d cycles", entry.address, result.waits));
          if (!entry.core) begin
            if (result.error)
              fail($sformatf("fabric register %03h answered ERROR around the core reset", entry.address));
            if (entry.address == REG_ID && result.rdata != ID_VALUE)
              fail($sformatf("ID read %08h", result.rdata));
          end
          // The core is plainly in reset from three hclk cycles after rst_n falls until it rises,
          // and plainly out of it twelve hclk cycles after it rises; between those either answer is right.
          if (fall_time >= 0.0 && result.start_time >= fall_time + 3.0 * HCLK_PERIOD &&
              (rise_time < 0.0 || result.end_time <= rise_time)) begin
            if (entry.core && !result.error)
              fail($sformatf("core access to %03h answered OKAY during the core reset", entry.address));
            if (entry.address == REG_FSTAT && !result.rdata[0])
              fail("FSTAT shows the core out of reset during the core reset");
          end
          // an access still waiting on the crossing once the reset has plainly arrived
          if (fall_time >= 0.0 && entry.core && result.start_time < fall_time &&
              result.end_time > fall_time + 3.0 * HCLK_PERIOD && !result.error)
            fail($sformatf("core access to %03h waiting through the core reset answered OKAY", entry.address));
          if (rise_time >= 0.0 && result.start_time >= rise_time + 12.0 * HCLK_PERIOD) begin
            if (entry.core && result.error)
              fail($sformatf("core access to %03h answered ERROR after the core reset", entry.address));
            if (entry.address == REG_HOLD && result.rdata[3:0] != 4'h0)
              fail($sformatf("HOLD reads %08h after the core reset", result.rdata));
            if (entry.address == REG_FSTAT && result.rdata[0])
              fail("FSTAT shows the core in reset after the core reset");
          end
          if (entry.address == REG_LSTAT && !result.error && rise_time >= 0.0 &&
              result.start_time > rise_time && !status_checked) begin
            status_checked = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
              if (lane != 1 && lane_status(result.rdata, lane) != 8'h02)
                fail($sformatf("lane %0d status %02h after the core reset", lane,
                               lane_status(result.rdata, lane)));
          end
          if (entry.address == push_register(1) && !result.error && !result.aborted &&
              rise_time >= 0.0 && result.end_time > rise_time)
            lane_one_pushes++;
        end
      end
    join

    if (!status_checked)
      fail("no LSTAT read succeeded after the core reset");

    // every PUSH accepted after the reset ran exactly once, and nothing else did
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_LSTAT, lstat);
      if (lane_status(lstat, 1)[0] == 1'b0 && lane_status(lstat, 1)[7:3] == 5'd0)
        break;
    end
    delivered = 0;
    foreach (load_cycles[1][i])
      if (load_cycles[1][i] > core_reset_rise)
        delivered++;
    $display("lane 1 accepted %0d descriptors after the core reset and delivered %0d beats",
             lane_one_pushes, delivered);
    if (delivered != 2 * lane_one_pushes)
      fail($sformatf("lane 1 delivered %0d beats for %0d descriptors after the core reset", delivered,
                     lane_one_pushes));
    expected_loads[1].delete();
    wait_quiet();
    core_reset_sweep();

    // loads and stores after the reset, with fresh credits
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, phased_base(lane, 5), 100));
    push(3, unit_descriptor(1'b1, region(3, 6), 50));
    push(3, unit_descriptor(1'b0, region(3, 6), 50));
    wait_quiet();
  endtask

  // A HOLD read meets a short core reset at every point of its crossing, from before its address
  // phase to the wait for the answer, in steps of half an hclk period. Once the reset has plainly
  // arrived the read must end in ERROR. A read that the core answered before its reset may still
  // end OKAY, and then it carries the value written before it, never a stale or cleared one. The
  // reset takes two clk cycles to the reset copies and two synchronizer stages into hclk, and the
  // slave needs its response cycles, so OKAY is allowed up to five hclk cycles after rst_n falls.
  task automatic core_reset_sweep();
    ahb_result_t result;
    int          id;
    real         fall_time;
    bit [31:0]   value;
    bit [3:0]    written;
    int          errors_seen = 0;

    for (int step = -8; step <= 20; step++) begin
      written = (step % 2 != 0) ? 4'h5 : 4'hA;
      reg_write(REG_HOLD, 32'(written));
      fork
        begin
          if (step > 0)
            #(step * HCLK_PERIOD / 2.0);
          rst_n = 1'b0;
          core_reset_fall = cycle;
          fall_time = $realtime;
        end
        begin
          if (step < 0)
            #(-step * HCLK_PERIOD / 2.0);
          id = ahb_queue(REG_HOLD, 1'b0, '0);
        end
      join
      ahb_wait(id);
      result = ahb_results[id];
      if (result.error)
        errors_seen++;
      else if (result.rdata[3:0] != written)
        fail($sformatf("step %0d: HOLD read around a core reset answered OKAY with %08h, %0h was written",
                       step, result.rdata, written));
      if (!result.error && result.start_time >= fall_time + 3.0 * HCLK_PERIOD)
        fail($sformatf("step %0d: HOLD read starting %0.1f ns after rst_n fell answered OKAY", step,
                       result.start_time - fall_time));
      if (!result.error && result.end_time > fall_time + 5.0 * HCLK_PERIOD)
        fail($sformatf("step %0d: HOLD read ending %0.1f ns after rst_n fell answered OKAY", step,
                       result.end_time - fall_time));
      wait_cycles(8);
      core_reset_release();
      repeat (16) @(posedge hclk);
      reg_read(REG_HOLD, value);
      if (value[3:0] != 4'h0)
        fail($sformatf("step %0d: HOLD reads %08h after the core reset", step, value));
    end
    $display("%0d of 29 HOLD reads around a core reset answered ERROR", errors_seen);
  endtask

  // FABRIC RESET
  task automatic test_fabricreset();
    descriptor_t fresh;
    bit [31:0]   value;
    int          id;
    int          first_id;
    int          read_id;
    bit          accepted;
    int          beats = 1200;

    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, phased_base(lane), beats));
    release_all();
    wait_cycles(300);

    // half a descriptor staged, then a core access caught in the crossing by the reset
    fresh = unit_descriptor(1'b0, region(2, 7) + 32, 24);
    for (int word = 0; word < 4; word++)
      void'(ahb_queue(desc_register(2, word), 1'b1, 32'hDEAD_0000 + word));
    id = ahb_queue(REG_LSTAT, 1'b0, '0);
    while (ahb_start_times.size() == 0 || !ahb_start_times.exists(id))
      @(posedge hclk);
    @(posedge hclk);
    fabric_reset_assert();
    ahb_wait(id);
    if (!ahb_results[id].aborted && !ahb_results[id].error)
      note("the LSTAT read finished before the fabric reset");
    repeat (8) @(posedge hclk);

    // the first access after the reset is a write in the cycle in which hresetn rises
    first_id = ahb_queue(desc_register(2, 0), 1'b1, descriptor_word(fresh, 0));
    fabric_reset_release();
    ahb_wait(first_id);
    if (ahb_results[first_id].error || ahb_results[first_id].aborted)
      fail("the write in the first cycle after hresetn rose was refused");
    reg_read(desc_register(2, 0), value);
    if (value != descriptor_word(fresh, 0))
      fail($sformatf("DESC word 0 of lane 2 reads %08h after the first write following the fabric reset", value));

    // Words 1 to 6 go through push_as, which writes word 0 again, so read back word 0 first
    push_as(2, fresh, reference, accepted);
    if (!accepted)
      fail("PUSH after the fabric reset was refused");
    wait_quiet();

    // the core never noticed: every lane streamed its first descriptor without a gap
    for (int lane = 0; lane < LANES; lane++)
      if (longest_gap(lane, 0, beats - 1) != 0)
        fail($sformatf("lane %0d stream had a gap of %0d cycles across the fabric reset", lane,
                       longest_gap(lane, 0, beats - 1)));

    // A second fabric reset, after which the other slave takes the first transfer. Its wait
    // states reach the block while the block's own reset is still being released, and the
    // block's transfers follow back to back.
    fabric_reset_assert();
    repeat (6) @(posedge hclk);
    void'(ahb_queue_other(desc_register(2, 1), 1'b1, 32'hFFFF_FFFF, 3));
    first_id = ahb_queue(REG_ID, 1'b0, '0);
    void'(ahb_queue(desc_register(2, 1), 1'b1, 32'h0BAD_CAFE));
    void'(ahb_queue_other(desc_register(2, 1), 1'b1, 32'hFFFF_FFFF, 2));
    read_id = ahb_queue(desc_register(2, 1), 1'b0, '0);
    void'(ahb_queue_other(REG_HOLD, 1'b1, 32'hF, 1));
    id = ahb_queue(REG_HOLD, 1'b0, '0);
    fabric_reset_release();
    ahb_wait(id);
    if (ahb_results[first_id].error || ahb_results[first_id].rdata != ID_VALUE)
      fail($sformatf("ID read behind the other slave's wait states answered %s %08h",
                     ahb_results[first_id].error ? "ERROR" : "OKAY", ahb_results[first_id].rdata));
    if (ahb_results[read_id].error || ahb_results[read_id].rdata != 32'h0BAD_CAFE)
      fail($sformatf("DESC word 1 of lane 2 reads %08h after a write to the other slave",
                     ahb_results[read_id].rdata));
    if (ahb_results[id].error || ahb_results[id].rdata[3:0] != 4'h0)
      fail($sformatf("HOLD read after a write to the other slave answered %s %08h",
                     ahb_results[id].error ? "ERROR" : "OKAY", ahb_results[id].rdata));
  endtask

  // AHB-LITE ERRORS AND DESCRIPTOR ERRORS
  task automatic expect_response(bit [31:0] address, bit write, bit error, string what,
                                 bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2);
    ahb_result_t result;
    ahb_access(address, write, 32'h0, result, size, trans);
    if (result.error != error)
      fail($sformatf("%s at %03h answered %s", what, address, result.error ? "ERROR" : "OKAY"));
    if (!error && trans < 2'd2 && result.waits != 0)
      fail($sformatf("%s at %03h waited %0d cycles", what, address, result.waits));
  endtask

  task automatic expect_lane_error(int lane, bit flagged, string what);
    bit [31:0] lstat;
    wait_cycles(60);
    reg_read(REG_LSTAT, lstat);
    if (lstat[8*lane + 2] != flagged)
      fail($sformatf("%s: lane %0d error flag is %0d", what, lane, lstat[8*lane + 2]));
    if (flagged) begin
      reg_write(REG_ERRCLR, 32'(1) << lane);
      reg_read(REG_LSTAT, lstat);
      if (lstat[8*lane + 2])
        fail($sformatf("%s: ERRCLR left lane %0d error flag set", what, lane));
    end
    expected_error[lane] = 1'b0;
  endtask

  function automatic bit [31:0] staging_pattern(int lane, int word, int pass);
    bit [31:0] pattern = 32'h1234_5678 * (lane + 1) + 32'h0101_0101 * word;
    return pass == 0 ? pattern : ~pattern;
  endfunction

  task automatic test_ahberrors();
    bit [31:0]   unmapped [8] = '{32'h008, 32'h00C, 32'h01C, 32'h020, 32'h03C, 32'h0C0, 32'h100, 32'hFFC};
    descriptor_t bad [10];
    string       bad_name [10];
    descriptor_t good;
    bit [31:0]   lstat;
    bit          accepted;
    bit [31:0]   value;
    int          reads_before;
    int          writes_before;

    // bus responses
    foreach (unmapped[i]) begin
      expect_response(unmapped[i], 1'b0, 1'b1, "read of an unmapped address");
      expect_response(unmapped[i], 1'b1, 1'b1, "write to an unmapped address");
    end
    expect_response(REG_ID, 1'b0, 1'b1, "byte read", 3'd0);
    expect_response(REG_ID, 1'b0, 1'b1, "halfword read", 3'd1);
    expect_response(REG_HOLD, 1'b1, 1'b1, "doubleword write", 3'd3);
    expect_response(REG_LSTAT, 1'b0, 1'b1, "halfword read", 3'd1);
    expect_response(32'h001, 1'b0, 1'b1, "misaligned read");
    expect_response(32'h042, 1'b1, 1'b1, "misaligned write");
    expect_response(32'h01A, 1'b0, 1'b1, "misaligned read");
    expect_response(REG_ID, 1'b1, 1'b1, "write to ID");
    expect_response(REG_FSTAT, 1'b1, 1'b1, "write to FSTAT");
    expect_response(REG_LSTAT, 1'b1, 1'b1, "write to LSTAT");
    expect_response(REG_ERRCLR, 1'b0, 1'b1, "read of ERRCLR");
    for (int lane = 0; lane < LANES; lane++)
      expect_response(push_register(lane), 1'b0, 1'b1, "read of PUSH");
    expect_response(REG_ID, 1'b0, 1'b0, "IDLE", 3'd2, 2'd0);
    expect_response(REG_LSTAT, 1'b1, 1'b0, "IDLE", 3'd2, 2'd0);
    expect_response(32'h100, 1'b0, 1'b0, "IDLE", 3'd0, 2'd0);
    expect_response(REG_HOLD, 1'b0, 1'b0, "BUSY", 3'd2, 2'd1);
    expect_response(REG_ID, 1'b0, 1'b0, "read of ID");
    expect_response(REG_HOLD, 1'b0, 1'b0, "read of HOLD");

    // read back of the RW registers
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    reg_write(REG_HOLD, 32'h5);
    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'h5)
      fail($sformatf("HOLD reads %08h after writing 5", value));
    reg_write(REG_HOLD, 32'hA);
    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'hA)
      fail($sformatf("HOLD reads %08h after writing A", value));
    reg_write(REG_HOLD, 32'h0);

    // every staging bit reads back as 0 and as 1
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int word = 0; word < 7; word++)
          reg_write(desc_register(lane, word), staging_pattern(lane, word, pass));
      for (int lane = 0; lane < LANES; lane++)
        for (int word = 0; word < 7; word++) begin
          reg_read(desc_register(lane, word), value);
          if (value != staging_pattern(lane, word, pass))
            fail($sformatf("DESC word %0d of lane %0d reads %08h, %08h was written", word, lane, value,
                           staging_pattern(lane, word, pass)));
        end
    end

    // writes to the other slave on the same addresses, with and without wait states, change nothing
    void'(ahb_queue_other(REG_HOLD, 1'b1, 32'hF, 2));
    void'(ahb_queue_other(desc_register(3, 0), 1'b1, 32'hFFFF_FFFF, 0));
    void'(ahb_queue_other(push_register(3), 1'b1, 32'hFFFF_FFFF, 4));
    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'h0)
      fail($sformatf("HOLD reads %08h after a write to the other slave", value));
    void'(ahb_queue_other(REG_ERRCLR, 1'b1, 32'hF, 3));
    reg_read(desc_register(3, 0), value);
    if (value != staging_pattern(3, 0, 1))
      fail($sformatf("DESC word 0 of lane 3 reads %08h after a write to the other slave", value));
    reg_read(REG_LSTAT, lstat);
    if (lane_status(lstat, 3)[7:3] != 5'd0)
      fail($sformatf("lane 3 queue level %0d after a PUSH to the other slave", lane_status(lstat, 3)[7:3]));

    // a full queue refuses the PUSH and drops the descriptor
    // The lane may already hold descriptors of its own, so pushes go on until one is refused.
    reg_write(REG_HOLD, 32'h1);
    accepted = 1'b1;
    for (int n = 0; n < QUEUE_DEPTH + 4 && accepted; n++) begin
      push_as(0, unit_descriptor(1'b0, region(0) + 32'(64 * n), 1), reference, accepted);
      if (!accepted && n < QUEUE_DEPTH)
        fail($sformatf("PUSH %0d refused with a queue of %0d", n + 1, QUEUE_DEPTH));
      if (!accepted)
        $display("lane 0 accepted %0d descriptors while held", n);
    end
    if (accepted)
      fail("no PUSH was refused on a full queue");
    reg_read(REG_LSTAT, lstat);
    if (lane_status(lstat, 0)[7:3] != 5'(QUEUE_DEPTH))
      fail($sformatf("lane 0 queue level %0d with a full queue", lane_status(lstat, 0)[7:3]));
    reg_write(REG_HOLD, 32'h0);
    wait_quiet();

    // invalid descriptors move nothing and set the error flag
    bad[0] = strided_descriptor(1'b0, region(1) + 60, 3, 4, 1, 1, 1, 64, 0, 0, 0);
    bad_name[0] = "an 8-byte element across a line";
    bad[1] = strided_descriptor(1'b0, region(1) + 16, 5, 4, 1, 1, 1, 64, 0, 0, 0);
    bad_name[1] = "a 32-byte element across a half";
    bad[2] = strided_descriptor(1'b0, region(1), 2, 4, 4, 1, 1, 4, 6, 0, 0);
    bad_name[2] = "a misaligned stride";
    bad[3] = strided_descriptor(1'b0, region(1), 2, 4, 4, 0, 1, 4, 64, 0, 0);
    bad_name[3] = "a zero count";
    bad[4] = strided_descriptor(1'b0, region(1), 6, 4, 1, 1, 1, 64, 0, 0, 0);
    bad_name[4] = "an element size code of 6";
    bad[5] = strided_descriptor(1'b0, region(1), 3, 4, 1, 1, 1, 8, 0, 0, 0);
    bad[5].wrap_log2 = 5'd2;
    bad_name[5] = "a wrap smaller than the element";
    bad[6] = unit_descriptor(1'b0, region(1), 4);
    bad[6].stride[0] = 32'd128;
    bad_name[6] = "a unit stride of 128";
    bad[7] = unit_descriptor(1'b0, region(1), 4);
    bad[7].count[1] = 16'd2;
    bad_name[7] = "a unit-stride outer count";
    bad[8] = exchanged(unit_descriptor(1'b0, region(1), 4), 0, 1);
    bad_name[8] = "an exchange at unit stride";
    bad[9] = strided_descriptor(1'b1, region(1) + 2, 2, 4, 1, 1, 1, 4, 0, 0, 0);
    bad_name[9] = "a misaligned store";
    good = strided_descriptor(1'b0, region(1, 2) + 8, 3, 5, 1, 1, 1, 64, 0, 0, 0);
    foreach (bad[i]) begin
      if (descriptor_valid(bad[i]))
        fail($sformatf("the model takes %s as valid", bad_name[i]));
      reads_before = read_request_cycles[1].size();
      writes_before = write_request_cycles.size();
      push(1, bad[i]);
      push(1, good);
      wait_streams();
      expect_lane_error(1, 1'b1, bad_name[i]);
      if (read_request_cycles[1].size() - reads_before > 5 || write_request_cycles.size() != writes_before)
        fail($sformatf("%s moved data", bad_name[i]));
      good.base = good.base + 32'd64 * 5;
    end
    push(1, strided_descriptor(1'b1, region(1, 3), 2, 6, 1, 1, 1, 4, 0, 0, 0));
    wait_streams();
    expect_lane_error(1, 1'b0, "a valid store after an invalid one");

    // te_st_last on an early beat flags the lane and still writes every beat
    push_as(2, unit_descriptor(1'b1, region(2), 4), reference, accepted, 1);
    push(2, unit_descriptor(1'b0, region(2), 4));
    wait_streams();

    // ERRCLR clears only the lanes it names
    push(3, bad[3]);
    wait_cycles(60);
    reg_write(REG_ERRCLR, 32'h8);
    reg_read(REG_LSTAT, lstat);
    if (lstat[8*3 + 2] || !lstat[8*2 + 2])
      fail($sformatf("ERRCLR of lane 3 left LSTAT %08h", lstat));
    expected_error[3] = 1'b0;
    expect_lane_error(2, 1'b1, "te_st_last on beat 1 of 4");
    wait_quiet();
  endtask

  // LATENCY
  task automatic test_latency();
    int          id;
    real         sample_time;
    longint      first_edge;
    longint      worst;
    longint      latency;
    bit          found;
    line_address_t line;
    int          beats = 32;

    reg_write(REG_HOLD, 32'h1);
    push(0, unit_descriptor(1'b0, region(0), beats));
    push(0, strided_descriptor(1'b0, region(0, 1) + 12, 2, 16, 1, 1, 1, 64, 0, 0, 0));
    wait_cycles(100);
    clear_statistics();
    first_request_cycle = -1;

    // Address generation cannot be seen at the ports, so the request path is measured from the
    // HOLD write. Its data is on ahb_hwdata from the hclk edge that ends its address phase, and
    // the slave can register it one hclk edge later at the earliest; first_edge is the first clk
    // edge after that. The figure is the count of clk edges from first_edge to the edge at which
    // the first sp{g}_req_valid is sampled. It holds the crossing into clk, whose length the
    // interface bounds only by the 16 hclk cycles of a core access, so the check allows 7 cycles
    // plus that crossing.
    id = ahb_queue(REG_HOLD, 1'b1, 32'h0);
    while (!ahb_start_times.exists(id))
      @(posedge hclk);
    sample_time = ahb_start_times[id] + HCLK_PERIOD;
    while ($realtime <= sample_time)
      @(posedge clk);
    first_edge = cycle;
    ahb_wait(id);
    wait_quiet();

    if (first_request_cycle < 0)
      fail("no request after the hold was released");
    else begin
      $display("FIGURE first_request_cycles_after_hold %0d", first_request_cycle - first_edge);
      if (first_request_cycle - first_edge > 7 + $ceil(16.0 * HCLK_PERIOD / clk_period))
        fail($sformatf("first request %0d cycles after the hold was released", first_request_cycle - first_edge));
    end

    // Return to load port: the return's transfer is sampled at edge n and the beat's te_ld_valid
    // is first sampled high at edge n + latency, counting the port return register as cycle 1.
    worst = 0;
    for (int i = 0; i < beats + 16; i++) begin
      if (i < beats)
        line = line_of(region(0)) + 26'(i);
      else
        line = line_of(region(0, 1)) + 26'(i - beats);
      found = 1'b0;
      foreach (returns[r])
        if (!found && returns[r].line == line) begin
          found = 1'b1;
          latency = first_valid[0][i] - returns[r].cycle;
          if (latency > worst)
            worst = latency;
        end
      if (!found)
        fail($sformatf("no return seen for line %07h", line));
    end
    $display("FIGURE return_to_load_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("a return reached te0_ld_valid after %0d cycles", worst));
  endtask

  // ORDERING
  task automatic test_ordering();
    memory_image stale;
    bit [31:0]   line_x;
    bit          accepted;

    // a load of another lane after stores done sees the stores, even before they drain
    push(0, strided_descriptor(1'b1, region(0), 2, 4, 16, 1, 1, 8, 64, 0, 0));
    wait_streams();
    wait_stores_done(0);
    push(1, unit_descriptor(1'b0, region(0), 16));
    push(2, strided_descriptor(1'b0, region(0) + 8, 2, 16, 1, 1, 1, 64, 0, 0, 0));
    wait_streams();

    // the same with unit-stride stores and a strided reader
    push(3, unit_descriptor(1'b1, region(3) + 24, 12));
    wait_streams();
    wait_stores_done(3);
    push(0, exchanged(strided_descriptor(1'b0, region(3), 2, 8, 16, 1, 1, 4, 64, 0, 0), 0, 1));
    wait_quiet();

    // Stale open line. Lane 2 opens line X, lane 3 stores to it behind a barrier, and lane 2
    // still reads its open copy in the base revision. The ECO revision has closed the line
    // by then. Lane 2's own store then closes the line in either revision.
    line_x = region(2, 5);
    push(2, unit_descriptor(1'b0, line_x, 1));
    wait_streams();
    stale = new();
    stale.copy_from(reference);
    push(3, unit_descriptor(1'b1, line_x, 1));
    wait_streams();
    wait_stores_done(3);
    wait_cycles(100);
    push_as(2, unit_descriptor(1'b0, line_x, 1), line_still_open(100) ? stale : reference, accepted);
    push(2, strided_descriptor(1'b1, line_x + 12, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    push(2, unit_descriptor(1'b0, line_x, 1));
    push(1, unit_descriptor(1'b0, line_x, 1));
    wait_quiet();

    test_counterexamples();
    test_pipeline_cases();
    held_read_behind_drain();
    write_bypass();

    // four lanes write one byte in the same cycle: arrival order is lane 0 first
    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++)
      push(lane, strided_descriptor(1'b1, region(0, 6) + 5, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_cycles(40);
    release_all();
    wait_quiet();
  endtask

  // Each lane writes a line and reads it back at once, lane l on group l + 1, so every lane's
  // first read slot holds a read. The read is held on the entry and released by the drain's
  // grant, so on an idle port it follows the drain in the next cycle.
  task automatic held_read_behind_drain();
    bit [31:0] address [LANES];
    int        group;
    int        mark [LANES];
    int        write_index;
    int        read_index;

    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      group = (lane + 1) % GROUPS;
      address[lane] = region(lane, 7) + 32'(64 * group);
      mark[lane] = request_lines[group].size();
      push(lane, strided_descriptor(1'b1, address[lane] + 16, 2, 1, 1, 1, 1, 0, 0, 0, 0));
      push(lane, unit_descriptor(1'b0, address[lane], 1));
    end
    release_all();
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      group = (lane + 1) % GROUPS;
      write_index = -1;
      read_index = -1;
      for (int i = mark[lane]; i < request_lines[group].size(); i++)
        if (request_lines[group][i] == line_of(address[lane])) begin
          if (request_writes[group][i] && write_index < 0)
            write_index = i;
          if (!request_writes[group][i] && read_index < 0)
            read_index = i;
        end
      if (write_index < 0 || read_index < 0)
        fail($sformatf("lane %0d line %07h: no drain or no read on port %0d", lane, line_of(address[lane]), group));
      else if (read_index != write_index + 1 ||
               request_cycles[group][read_index] != request_cycles[group][write_index] + 1)
        fail($sformatf("lane %0d line %07h: the held read left %0d cycles after its drain", lane,
                       line_of(address[lane]), request_cycles[group][read_index] - request_cycles[group][write_index]));
    end
  endtask

  // WRITE BYPASS
  // Lanes 0 and 2 each write a line of group 0 and then line A, so lane 0's write of A is
  // admitted second in its pair and lane 2's two cycles after it. Lane 1 reads lines R, A and Z
  // of groups 1, 2 and 3, opening each with one element and hitting it with k more, so its read
  // of A reaches the same-line check k + 1 cycles after its read of R, one cycle later in each
  // trial. The admission cannot be seen at the ports, but the trial whose read sits beside lane
  // 0's write of A delays both writes of A by a cycle, so its drain leaves one cycle later than
  // in the trials before it. The next trial's read is checked in the apply cycle and finds the
  // write only through the bypass, and the one after that finds the entry itself. Both must be
  // held until the entry drains, return lane 0's bytes alone and send lane 2's write to a second
  // entry. Earlier reads go first and return the old bytes, and the two writes merge. Later reads
  // are held on the merged entry, the first of them through the bypass of lane 2's merge.
  localparam int BYPASS_TRIALS = 7;

  task automatic write_bypass();
    bit [31:0]     base;
    line_address_t line_r;
    line_address_t line_a;
    line_address_t line_z;
    descriptor_t   reader;
    memory_image   untouched;
    memory_image   first_only;
    line_data_t    old_element [BYPASS_TRIALS];
    line_data_t    first_element [BYPASS_TRIALS];
    line_data_t    both_element [BYPASS_TRIALS];
    int            mark [BYPASS_TRIALS][GROUPS];
    int            kept_mark [BYPASS_TRIALS];
    int            first_beat;
    beat_t         beat;
    longint        read_r [BYPASS_TRIALS];
    longint        read_z [BYPASS_TRIALS];
    longint        drain_offset [BYPASS_TRIALS];
    bit            held [BYPASS_TRIALS];
    bit            between [BYPASS_TRIALS];
    int            drains [BYPASS_TRIALS];
    bit [63:0]     drain_mask [BYPASS_TRIALS][2];
    int            seen [BYPASS_TRIALS];          // 0 old bytes, 1 lane 0's, 2 both lanes', 3 other
    string         seen_name [4] = '{"the old bytes", "lane 0's bytes", "both lanes' bytes", "other bytes"};
    int            beside;
    int            read_index;
    int            group_a;
    int            group_r;
    int            group_z;

    for (int trial = 0; trial < BYPASS_TRIALS; trial++) begin
      base = region(1, 13) + 32'(4096 * trial) + 64;
      for (int group = 0; group < GROUPS; group++)
        mark[trial][group] = request_lines[group].size();
      reg_write(REG_HOLD, 32'h7);
      untouched = new();
      untouched.copy_from(reference);
      push(0, strided_descriptor(1'b1, base - 64, 2, 2, 1, 1, 1, 128, 0, 0, 0));
      first_only = new();
      first_only.copy_from(reference);
      push(2, strided_descriptor(1'b1, base + 192 + 8, 2, 2, 1, 1, 1, -128, 0, 0, 0));
      reader = strided_descriptor(1'b0, base, 4, trial + 1, 3, 1, 1, 0, 64, 0, 0);
      old_element[trial] = load_beat(untouched, reader, trial + 1);
      first_element[trial] = load_beat(first_only, reader, trial + 1);
      both_element[trial] = load_beat(reference, reader, trial + 1);
      first_beat = expected_loads[1].size();
      push(1, reader);
      for (int k = first_beat + trial + 1; k < first_beat + 2 * (trial + 1); k++) begin
        beat = expected_loads[1][k];
        beat.kept = 1'b1;
        expected_loads[1][k] = beat;
      end
      kept_mark[trial] = delivered_loads[1].size();
      wait_cycles(20);
      reg_write(REG_HOLD, 32'h0);
      wait_streams();
      wait_cycles(60);
    end

    // TRIAL RECORDS
    for (int trial = 0; trial < BYPASS_TRIALS; trial++) begin
      line_r = line_of(region(1, 13) + 32'(4096 * trial) + 64);
      line_a = line_r + 26'd1;
      line_z = line_r + 26'd2;
      group_r = bank_group(line_r);
      group_a = bank_group(line_a);
      group_z = bank_group(line_z);
      read_r[trial] = -1;
      read_z[trial] = -1;
      for (int i = mark[trial][group_r]; i < request_lines[group_r].size(); i++)
        if (request_lines[group_r][i] == line_r && read_r[trial] < 0)
          read_r[trial] = request_cycles[group_r][i];
      for (int i = mark[trial][group_z]; i < request_lines[group_z].size(); i++)
        if (request_lines[group_z][i] == line_z && read_z[trial] < 0)
          read_z[trial] = request_cycles[group_z][i];
      drains[trial] = 0;
      read_index = -1;
      drain_offset[trial] = -1;
      held[trial] = 1'b0;
      between[trial] = 1'b0;
      for (int i = mark[trial][group_a]; i < request_lines[group_a].size(); i++)
        if (request_lines[group_a][i] == line_a) begin
          if (request_writes[group_a][i]) begin
            if (drains[trial] == 0)
              drain_offset[trial] = request_cycles[group_a][i] - read_r[trial];
            if (drains[trial] < 2)
              drain_mask[trial][drains[trial]] = request_masks[group_a][i];
            drains[trial]++;
          end else if (read_index < 0) begin
            read_index = i;
            held[trial] = drains[trial] > 0;
            between[trial] = drains[trial] == 1;
          end
        end
      if (between[trial] && drains[trial] < 2)
        between[trial] = 1'b0;

      seen[trial] = 3;
      if (delivered_loads[1].size() >= kept_mark[trial] + trial + 1) begin
        if (delivered_loads[1][kept_mark[trial]] == old_element[trial])
          seen[trial] = 0;
        else if (delivered_loads[1][kept_mark[trial]] == first_element[trial])
          seen[trial] = 1;
        else if (delivered_loads[1][kept_mark[trial]] == both_element[trial])
          seen[trial] = 2;
        for (int k = 1; k <= trial; k++)
          if (delivered_loads[1][kept_mark[trial] + k] != delivered_loads[1][kept_mark[trial]])
            fail($sformatf("write bypass trial %0d: lane 1's elements of line %07h differ", trial, line_a));
      end

      $display("write bypass trial %0d: read of A at R+%0d %s, returned %s, %0d drains of A from R+%0d", trial,
               trial + 1, held[trial] ? "held" : "not held", seen_name[seen[trial]], drains[trial],
               drain_offset[trial]);
      if (read_r[trial] < 0 || read_z[trial] - read_r[trial] != 2 * (trial + 1))
        fail($sformatf("write bypass trial %0d: lane 1 read R and Z %0d cycles apart, not %0d", trial,
                       read_z[trial] - read_r[trial], 2 * (trial + 1)));
      if (read_index < 0 || drains[trial] == 0)
        fail($sformatf("write bypass trial %0d: line %07h has no read or no drain on port %0d", trial,
                       line_a, group_a));
    end

    // FIND THE ADMISSION
    beside = -1;
    for (int trial = 1; trial < BYPASS_TRIALS && beside < 0; trial++)
      if (!held[trial] && drain_offset[trial] == drain_offset[0] + 1)
        beside = trial;
    if (held[0] || beside < 0 || beside + 3 >= BYPASS_TRIALS) begin
      fail($sformatf("write bypass: no trial put lane 1's read beside lane 0's write with trials to spare (trial %0d)",
                     beside));
      return;
    end
    $display("write bypass: trial %0d read beside lane 0's write, so trial %0d reads in its apply cycle", beside,
             beside + 1);

    // OUTCOMES
    for (int trial = 0; trial < BYPASS_TRIALS; trial++)
      if (trial <= beside) begin
        if (held[trial] || drains[trial] != 1 || drain_mask[trial][0] != 64'hF0F || seen[trial] != 0)
          fail($sformatf("write bypass trial %0d: a read ahead of both writes was %s and got %s, with %0d drains",
                         trial, held[trial] ? "held" : "not held", seen_name[seen[trial]], drains[trial]));
        if (trial < beside && drain_offset[trial] != drain_offset[0])
          fail($sformatf("write bypass trial %0d: drain %0d cycles after R, not %0d", trial, drain_offset[trial],
                         drain_offset[0]));
      end else if (trial <= beside + 2) begin
        if (!between[trial] || seen[trial] != 1)
          fail($sformatf("write bypass trial %0d: the read at admission+%0d was %s and got %s, with %0d drains",
                         trial, trial - beside, held[trial] ? "held" : "not held", seen_name[seen[trial]],
                         drains[trial]));
        else if (drains[trial] != 2 || drain_mask[trial][0] != 64'h00F || drain_mask[trial][1] != 64'hF00)
          fail($sformatf("write bypass trial %0d: drains of masks %016h and %016h, not lane 0's and lane 2's", trial,
                         drain_mask[trial][0], drain_mask[trial][1]));
      end else if (!held[trial] || drains[trial] != 1 || drain_mask[trial][0] != 64'hF0F || seen[trial] != 2)
        fail($sformatf("write bypass trial %0d: a read after the merge was %s and got %s, with %0d drains", trial,
                       held[trial] ? "held" : "not held", seen_name[seen[trial]], drains[trial]));
  endtask

  // MERGE PROTOCOL COUNTEREXAMPLES
  // Port g takes 32 reads of a bystander lane and executes none, so it has no credit left.
  task automatic withhold_credits(int group, int bystander);
    int mark = request_lines[group].size();
    port_stalled[group] = 1'b1;
    push(bystander, group_walk(1'b0, at_group(region(bystander, 10), group), 2, PORT_CREDITS));
    for (int wait_count = 0; wait_count < 400 && request_lines[group].size() - mark < PORT_CREDITS; wait_count++)
      @(posedge clk);
    if (request_lines[group].size() - mark != PORT_CREDITS)
      fail($sformatf("port %0d took %0d reads while its credits were being used up", group,
                     request_lines[group].size() - mark));
  endtask

  function automatic bit [31:0] line_in_group(int group, int part);
    return at_group(region(0, 11) + 32'(1024 * part), group);
  endfunction

  task automatic wait_for_stores(int lane);
    while (store_stream[lane].size() > 0)
      @(posedge clk);
  endtask

  // The first write to a line at or after position mark on port g must follow the first read.
  task automatic expect_read_first(int group, int mark, bit [31:0] address, string what);
    int read_index = -1;
    int write_index = -1;
    for (int i = mark; i < request_lines[group].size(); i++)
      if (request_lines[group][i] == line_of(address)) begin
        if (!request_writes[group][i] && read_index < 0)
          read_index = i;
        if (request_writes[group][i] && write_index < 0)
          write_index = i;
      end
    if (read_index < 0 || write_index < 0 || write_index < read_index)
      fail($sformatf("%s: the read of line %07h left as request %0d and the drain as %0d", what,
                     line_of(address), read_index, write_index));
  endtask

  task automatic test_counterexamples();
    bit [31:0] line_a;
    int        mark;

    // blocker bits: lane 1 reads A, lane 0 then writes A, and the drain must not pass the read
    line_a = line_in_group(2, 0);
    mark = request_lines[2].size();
    withhold_credits(2, 3);
    push(1, unit_descriptor(1'b0, line_a, 1));
    wait_cycles(60);
    push(0, strided_descriptor(1'b1, line_a + 8, 2, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(40);
    port_stalled[2] = 1'b0;
    wait_quiet();
    expect_read_first(2, mark, line_a, "blocker bits");

    // held entry stays closed: lane 1 writes byte 0 and reads A, then lane 0 writes byte 0
    line_a = line_in_group(1, 1);
    withhold_credits(1, 3);
    push(1, strided_descriptor(1'b1, line_a, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    push(1, unit_descriptor(1'b0, line_a, 1));
    wait_cycles(60);
    push(0, strided_descriptor(1'b1, line_a, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(40);
    port_stalled[1] = 1'b0;
    wait_quiet();

    // predecessor link: lane 0 writes byte 1 of A, then byte 0 once the entry is eligible,
    // and lane 1 reads A after stores done
    line_a = line_in_group(3, 2);
    withhold_credits(3, 2);
    push(0, strided_descriptor(1'b1, line_a + 1, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_cycles(30);
    push(0, strided_descriptor(1'b1, line_a, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(0);
    wait_stores_done(0);
    push(1, unit_descriptor(1'b0, line_a, 1));
    wait_cycles(60);
    port_stalled[3] = 1'b0;
    wait_quiet();
  endtask

  // Cases of the pipeline model. Their cycle alignment cannot be forced from the ports, so each
  // is swept over several spacings and judged by the data that comes back and the final memory.
  task automatic test_pipeline_cases();
    bit [31:0]   line_a;
    bit [31:0]   line_b;
    descriptor_t probe;
    beat_t       beat;
    int          last;

    // drain candidate takes no merge, and no hold on a draining entry
    for (int batch = 0; batch < 2; batch++) begin
      reg_write(REG_HOLD, 32'h1);
      for (int gap = 1 + 3 * batch; gap <= 3 + 3 * batch; gap++) begin
        line_a = line_in_group(gap % 4, 10 + gap);
        push(0, strided_descriptor(1'b1, line_a, 2, 1, 1, 1, 1, 0, 0, 0, 0));
        push(0, strided_descriptor(1'b1, region(0, 12) + 32'(4096 * gap), 2, gap, 1, 1, 1, 64, 0, 0, 0));
        push(0, strided_descriptor(1'b1, line_a + 8, 2, 1, 1, 1, 1, 0, 0, 0, 0));
        push(0, strided_descriptor(1'b1, region(0, 13) + 32'(4096 * gap), 2, gap, 1, 1, 1, 64, 0, 0, 0));
        push(0, unit_descriptor(1'b0, line_a, 1));
      end
      release_all();
      wait_quiet();
    end

    // write waits for a read beside it: lanes 0 and 1 write byte 0 of A together and lane 0
    // reads A right after. The read sees lane 0's byte, and lane 1's only if its write passed first.
    line_a = line_in_group(2, 20);
    withhold_credits(2, 3);
    reg_write(REG_HOLD, 32'h3);
    push(0, strided_descriptor(1'b1, line_a, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    probe = unit_descriptor(1'b0, line_a, 1);
    push(0, probe);
    push(1, strided_descriptor(1'b1, line_a, 0, 1, 1, 1, 1, 0, 0, 0, 0));
    last = expected_loads[0].size() - 1;
    beat = expected_loads[0][last];
    beat.either = 1'b1;
    beat.other = load_beat(reference, probe, 0);
    expected_loads[0][last] = beat;
    release_all();
    wait_for_stores(0);
    wait_for_stores(1);
    wait_cycles(40);
    port_stalled[2] = 1'b0;
    wait_quiet();

    // reserved write cycle and write in flight: every port without credits, 48 or more entries
    // in use, then writes of two lanes together and a merge while single credits come back
    // Drains of 180 single-element writes use up the 128 credits and leave about 50 entries.
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b1;
    push(2, strided_descriptor(1'b1, region(2, 14), 3, 90, 1, 1, 1, 64, 0, 0, 0));
    push(3, strided_descriptor(1'b1, region(3, 14), 3, 90, 1, 1, 1, 64, 0, 0, 0));
    wait_for_stores(2);
    wait_for_stores(3);
    wait_cycles(40);
    for (int round = 0; round < 4; round++) begin
      line_a = line_in_group(0, 24 + round);
      line_b = line_in_group(1 + round % 3, 24 + round);
      reg_write(REG_HOLD, 32'h3);
      push(0, strided_descriptor(1'b1, line_a, 3, 1, 1, 1, 1, 0, 0, 0, 0));
      push(0, strided_descriptor(1'b1, line_a + 16, 3, 1, 1, 1, 1, 0, 0, 0, 0));
      push(1, strided_descriptor(1'b1, line_b + 8, 3, 1, 1, 1, 1, 0, 0, 0, 0));
      reg_write(REG_HOLD, 32'h0);
      wait_cycles(2 + round);
      port_release[0] = 1;
      wait_cycles(30);
    end
    for (int group = 0; group < GROUPS; group++)
      port_stalled[group] = 1'b0;
    for (int round = 0; round < 4; round++)
      push(1, unit_descriptor(1'b0, line_in_group(0, 24 + round), 1));
    wait_quiet();
  endtask

  // RANDOM
  function automatic descriptor_t random_descriptor(int lane);
    descriptor_t d;
    int          size_log2;
    int          counts [4];
    int          span;
    int          a;
    int          b;

    if ($urandom_range(9, 0) < 3) begin
      d = unit_descriptor($urandom_range(2, 0) == 0, region(lane, $urandom_range(3, 1)) + $urandom_range(4095, 0),
                          $urandom_range(48, 1));
    end else begin
      size_log2 = $urandom_range(5, 0);
      counts[0] = $urandom_range(16, 1);
      counts[1] = $urandom_range(8, 1);
      counts[2] = $urandom_range(3, 1);
      counts[3] = $urandom_range(2, 1);
      d = strided_descriptor($urandom_range(2, 0) == 0,
                             region(lane, $urandom_range(3, 1)) + 32'h8000 +
                             (32'($urandom_range(4095, 0)) & ~((32'd1 << size_log2) - 32'd1)),
                             size_log2, counts[0], counts[1], counts[2], counts[3], 0, 0, 0, 0);
      span = 1 << size_log2;
      for (int level = 0; level < 4; level++)
        d.stride[level] = 32'((int'($urandom_range(48, 0)) - 24) * span);
      if ($urandom_range(4, 0) == 0)
        d.wrap_log2 = 5'(size_log2 + $urandom_range(10, 0));
      if ($urandom_range(2, 0) == 0) begin
        a = $urandom_range(3, 0);
        b = $urandom_range(3, 0);
        d = exchanged(d, a, b);
      end
    end

    // now and then an invalid one
    case ($urandom_range(24, 0))
      0: d.count[$urandom_range(3, 0)] = 16'd0;
      1: if (!d.unit && d.size_log2 > 0) d.base = d.base + 32'd1;
      2: if (!d.unit && d.size_log2 > 1) d.stride[1] = d.stride[1] + 32'd2;
      default: ;
    endcase
    return d;
  endfunction

  task automatic test_random();
    descriptor_t d;
    int          invalid = 0;
    longint      loaded = 0;
    longint      stored = 0;

    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 6;
      port_latency_max[group] = $urandom_range(100, 30);
      port_shuffle[group] = 1'b1;
      if ($urandom_range(3, 0) == 0)
        port_return_period[group] = $urandom_range(6, 2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      load_ready_percent[lane] = $urandom_range(100, 50);
      store_valid_percent[lane] = $urandom_range(100, 50);
    end

    for (int round = 0; round < 14; round++)
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(5, 0) == 0)
          d = strided_descriptor(1'b0, region(0, 9) + 32'(64 * $urandom_range(63, 0)), 2, 8, 4, 1, 1, 4, 64, 0, 0);
        else
          d = random_descriptor(lane);
        push(lane, d);
        if (!descriptor_valid(d))
          invalid++;
        else if (d.store)
          stored += element_count(d);
        else
          loaded += element_count(d);
      end
    $display("%0d descriptors, %0d invalid, %0d elements loaded, %0d stored", 14 * LANES, invalid, loaded, stored);
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (expected_error[lane]) begin
        reg_write(REG_ERRCLR, 32'(1) << lane);
        expected_error[lane] = 1'b0;
      end
    wait_quiet();
  endtask

  // ===========================================================================
  // DIRECTED CASES
  // ===========================================================================

  real clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  task automatic read_status(int lane, output bit [7:0] status);
    bit [31:0] lstat;
    reg_read(REG_LSTAT, lstat);
    status = lane_status(lstat, lane);
  endtask

  // Waits for the hclk edge at which clk last rose close to the given phase. Successive hclk
  // edges move that phase on by 114 ps, so nine edges at most reach any phase.
  task automatic align_clk_phase(real phase);
    real seen;
    for (int tries = 0; tries < 12; tries++) begin
      @(posedge hclk);
      #0.001;
      seen = $realtime - 0.001 - clk_edge_time;
      if (seen < 0.0)
        seen = seen + clk_period;
      if (seen > phase - 0.06 && seen < phase + 0.06)
        return;
    end
  endtask

  // STORES AHEAD OF THEIR DESCRIPTOR
  task automatic test_storesahead();
    descriptor_t tile = unit_descriptor(1'b1, region(1), 4);
    descriptor_t next_tile = unit_descriptor(1'b1, region(1) + 32'd256, 4);
    descriptor_t long_load = unit_descriptor(1'b0, region(2), 200);
    descriptor_t short_store = strided_descriptor(1'b1, region(2, 1) + 8, 3, 1, 1, 1, 1, 0, 0, 0, 0);
    bit [7:0]    status;
    int          mark;
    int          taken;
    int          zero_reads = 0;
    bit [7:0]    zero_status;
    longint      ahead_cycle;

    // Lane 1 finishes a store, and then its engine offers two beats of its next tile, for which
    // nothing is pushed. The lane takes one and must show stores done, since every store pushed
    // to it is visible.
    push(1, tile);
    wait_for_stores(1);
    wait_stores_done(1);
    mark = store_cycles[1].size();
    offer_ahead(1, next_tile, 2);
    wait_cycles(30);
    taken = store_cycles[1].size() - mark;
    if (taken > 1)
      fail($sformatf("lane 1 took %0d beats ahead of its next store descriptor", taken));
    if (taken == 0) begin
      fail("lane 1 took no beat ahead of its next store descriptor, so the case no longer reaches a held beat");
      return;
    end
    ahead_cycle = store_cycles[1][mark];

    // software reads LSTAT every 100 cycles for 2,000 cycles
    for (int poll = 0; poll < 20; poll++) begin
      wait_cycles(100);
      read_status(1, status);
      if (!status[1]) begin
        if (zero_reads == 0)
          zero_status = status;
        zero_reads++;
      end
      if (status[2] || status[7:3] != 5'd0)
        fail($sformatf("lane 1 shows LSTAT byte %02h with one beat held and nothing queued", status));
    end
    $display("lane 1 holds a beat taken at cycle %0d with no store pushed: stores done 0 in %0d of 20 reads",
             ahead_cycle, zero_reads);
    if (zero_reads > 0)
      fail($sformatf("lane 1 stores done read 0 in %0d of 20 reads over 2,000 cycles (first LSTAT byte %02h), although every store pushed to it is visible; the lane holds one beat taken ahead of any store descriptor",
                     zero_reads, zero_status));

    // The tile's store is pushed at last and takes the held beat and the one presented after it.
    // The engine then withholds beats 3 and 4 for 200 cycles, and stores done must read 0 while
    // the descriptor has taken only part of its beats.
    store_beats_allowed[1] = 0;
    mark = store_cycles[1].size();
    push(1, next_tile);
    for (int waited = 0; waited < 100 && store_cycles[1].size() == mark; waited++)
      @(posedge clk);
    if (store_cycles[1].size() - mark != 1)
      fail($sformatf("lane 1 took %0d beats after the PUSH of its next tile, 1 was presented", store_cycles[1].size() - mark));
    zero_reads = 0;
    for (int poll = 0; poll < 2; poll++) begin
      wait_cycles(100);
      read_status(1, status);
      if (status[1])
        fail($sformatf("lane 1 stores done read 1 while its pushed store had taken 2 of its 4 beats (read %0d, LSTAT byte %02h)",
                       poll, status));
      else
        zero_reads++;
    end
    $display("lane 1 store with 2 of 4 beats taken: stores done 0 in %0d of 2 reads", zero_reads);
    store_beats_allowed[1] = -1;
    wait_for_stores(1);
    wait_stores_done(1);

    // Lane 2 queues a one-beat store behind a load that its engine does not take, so the store
    // cannot start. Its engine offers the store's beat at once and the lane may take it ahead.
    // Stores done must stay 0 until that store is visible, or another lane could read old bytes
    // after a barrier.
    load_stall_from[2] = cycle;
    load_stall_until[2] = cycle + 64'd1_000_000;
    mark = store_cycles[2].size();
    push(2, long_load);
    push(2, short_store);
    wait_cycles(30);
    $display("lane 2 took %0d beat ahead of its store queued behind a stalled load", store_cycles[2].size() - mark);
    for (int poll = 0; poll < 5; poll++) begin
      wait_cycles(100);
      read_status(2, status);
      if (status[1])
        fail($sformatf("lane 2 stores done read 1 while its pushed store waited behind a load, so the store was not yet visible (read %0d, LSTAT byte %02h)",
                       poll, status));
    end
    load_stall_until[2] = cycle;
    wait_streams();
    wait_stores_done(2);
    wait_quiet();
  endtask

  // WRITE BESIDE READ STREAMS
  // Every port returns a credit 1 to 3 cycles after each request. Lanes 0 to 2 each read 2,000
  // elements of 32 bytes, one a line, from lines of bank group 2, so port 2 has a new read waiting
  // in every cycle. Lane 3 then stores one element to a line of group 2 that nothing else touches.
  // Its entry is eligible after 8 idle cycles and has expired within 128 cycles, and the stores
  // run allows 20 cycles for the pipes on both sides of the pending buffer, so about 150 cycles
  // bound the write. The check allows twice that.
  // In the second phase port 2 holds back its credits and returns one every 5 to 7 cycles, so the
  // reads use up every credit that comes back. An expired entry keeps the port's last credit, so
  // one credit interval more bounds a second lone write and the same check holds. That write is
  // followed for 1,500 cycles with credits still scarce, so that a write held back until they
  // return shows as such.
  localparam int WRITE_BOUND = 300;
  localparam int SCARCE_PATIENCE = 1500;

  longint credit_cycles [$];   // credit pulses of the scarce port

  // Looks for the write of the line at address on the port for up to patience cycles after lane
  // 3's beat, and counts the reads that the port carried until then.
  task automatic lone_write(int group, bit [31:0] address, int patience, string what, output int found,
                            output longint beat_cycle, output longint window_end, output int reads);
    line_address_t line = line_of(address);
    int            mark = request_lines[group].size();
    int            scanned = mark;

    found = -1;
    reads = 0;
    push(3, strided_descriptor(1'b1, address, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    wait_for_stores(3);
    beat_cycle = store_cycles[3][store_cycles[3].size() - 1];
    while (found < 0 && cycle <= beat_cycle + patience) begin
      @(posedge clk);
      for (; scanned < request_lines[group].size(); scanned++)
        if (found < 0 && request_writes[group][scanned] && request_lines[group][scanned] == line)
          found = scanned;
    end
    window_end = found < 0 ? beat_cycle + patience : request_cycles[group][found];
    for (int i = mark; i < request_lines[group].size(); i++)
      if (!request_writes[group][i] && request_cycles[group][i] > beat_cycle && request_cycles[group][i] < window_end)
        reads++;
    if (found < 0 || window_end > beat_cycle + WRITE_BOUND)
      fail($sformatf("%s: the write of line %07h was not on sp%0d_req_valid within %0d cycles of its beat, while other lanes read on the port; with credits returned an accepted write must reach the scratchpad in bounded time",
                     what, line, group, WRITE_BOUND));
  endtask

  // FIRST-CLASS DRAIN ABOVE OTHER ENTRIES ON A SCARCE PORT
  // Port 3 is withheld while lane 3 writes 13 lines of group 3, which stay in entries 0 to 12.
  // Lanes 0 and 1 then read lines of group 2 while port 2 returns a credit at most every 6 cycles,
  // so reads wait for every credit that comes back, and lane 3 writes a lone line of group 2 into
  // entry 13. As with the lone writes above, the entry has expired within 128 cycles and then keeps
  // the port's last credit in the drains' turn, so WRITE_BOUND holds. The reads must still be
  // running when the write leaves, or the case is void.
  task automatic scarce_port_drain();
    int        group = 2;
    bit [31:0] address = at_group(region(3, 13) + 40, group);
    int        found;
    int        reads;
    longint    beat_cycle;
    longint    window_end;

    withhold_credits(3, 2);
    push(3, group_walk(1'b1, at_group(region(3, 13) + 32'h1000, 3), 2, 13));
    wait_for_stores(3);
    wait_cycles(20);

    port_credit_spacing[group] = 6;
    reg_write(REG_HOLD, 32'h3);
    for (int lane = 0; lane < 2; lane++)
      push(lane, group_walk(1'b0, at_group(region(lane, 13) + 32'h8000, group), 5, 120));
    reg_write(REG_HOLD, 32'h0);
    wait_cycles(100);
    lone_write(group, address, WRITE_BOUND, "lone write to entry 13 on a scarce port", found, beat_cycle, window_end,
               reads);
    if (expected_loads[0].size() == 0 || expected_loads[1].size() == 0)
      fail($sformatf("lanes 0 and 1 ended their reads before cycle %0d, so the case of entry 13 on a scarce port is void",
                     window_end));
    if (reads < (window_end - beat_cycle) / 6 - 3)
      fail($sformatf("port %0d carried only %0d reads in the %0d cycles after the beat, so the case no longer keeps its credits scarce and taken by reads",
                     group, reads, window_end - beat_cycle - 1));
    if (found >= 0) begin
      $display("lone write to entry %0d on a scarce port: reached port %0d %0d cycles after its beat (bound %0d), %0d reads meanwhile",
               request_tags[group][found][5:0], group, window_end - beat_cycle, WRITE_BOUND, reads);
      if (request_tags[group][found][5:0] != 6'd13)
        fail($sformatf("the lone write used entry %0d, so the case no longer reaches entry 13",
                       request_tags[group][found][5:0]));
    end

    port_credit_spacing[group] = 0;
    port_stalled[3] = 1'b0;
    wait_quiet();
  endtask

  task automatic test_writedrain();
    int            group = 2;
    bit [31:0]     address = at_group(region(3) + 8, group);
    bit [31:0]     scarce_address = at_group(region(3) + 1024 + 16, group);
    int            found;
    int            scarce_found;
    int            reads;
    int            scarce_reads;
    int            credits = 0;
    longint        beat_cycle;
    longint        scarce_beat_cycle;
    longint        window_end;
    longint        scarce_window_end;
    bit            scarce = 1'b1;

    for (int port = 0; port < GROUPS; port++) begin
      port_latency_min[port] = 1;
      port_latency_max[port] = 3;
    end
    reg_write(REG_HOLD, 32'h7);
    for (int lane = 0; lane < 3; lane++)
      push(lane, group_walk(1'b0, at_group(region(lane), group), 5, 2000));
    release_all();
    wait_cycles(200);

    // credits returned at once
    lone_write(group, address, WRITE_BOUND, "credits returned at once", found, beat_cycle, window_end, reads);
    if (reads < (window_end - beat_cycle - 1) * 9 / 10)
      fail($sformatf("port %0d carried only %0d reads in the %0d cycles after the beat, so the case no longer keeps it busy",
                     group, reads, window_end - beat_cycle - 1));

    // credits returned one every 5 to 7 cycles
    credit_cycles.delete();
    port_stalled[group] = 1'b1;
    fork
      begin
        while (scarce) begin
          repeat ($urandom_range(7, 5)) begin
            @(posedge clk);
            if (sp_req_credit[group])
              credit_cycles.push_back(cycle);
          end
          port_release[group] = 1;
        end
      end
      begin
        wait_cycles(100);
        lone_write(group, scarce_address, SCARCE_PATIENCE, "one credit every 5 to 7 cycles", scarce_found,
                   scarce_beat_cycle, scarce_window_end, scarce_reads);
        scarce = 1'b0;
      end
    join
    port_stalled[group] = 1'b0;
    port_release[group] = 0;
    foreach (credit_cycles[i])
      if (credit_cycles[i] > scarce_beat_cycle && credit_cycles[i] < scarce_window_end)
        credits++;
    if (scarce_reads + 3 < credits || scarce_reads > credits + 2)
      fail($sformatf("port %0d carried %0d reads on the %0d credits it returned in the %0d cycles after the beat, so the case no longer keeps its credits scarce and taken by reads",
                     group, scarce_reads, credits, scarce_window_end - scarce_beat_cycle - 1));

    wait_quiet();
    report_lone_write(group, address, found, beat_cycle, reads, "credits returned at once");
    report_lone_write(group, scarce_address, scarce_found, scarce_beat_cycle, scarce_reads,
                      $sformatf("one credit every 5 to 7 cycles, %0d credits meanwhile", credits));
    write_flood();
  endtask

  // MANY WRITERS AFTER A CREDIT STALL
  // All four lanes store distinct full lines as fast as the block takes them. Every port holds
  // back its credits for the first 400 cycles and then returns each credit 10 cycles after its
  // request. The stall fills the pending buffer, and the writes that follow keep 48 or more
  // entries in use. Counted from its beat, or from the end of the stall if that is later, a write
  // has expired and reached the drain choice within 138 cycles. At most 63 other entries can go
  // ahead of it, and each costs two cycles of the data macros, one for its drain and one for a
  // merge. With 20 cycles for the lane's pipes and 10 for a credit to come back, every write must
  // be on its port within 294 cycles, and the check allows FLOOD_BOUND.
  localparam int FLOOD_BEATS = 500;
  localparam int FLOOD_STALL = 400;
  localparam int FLOOD_BOUND = 300;

  task automatic write_flood();
    descriptor_t   stores [LANES];
    int            request_marks [GROUPS];
    int            store_marks [LANES];
    longint        reached [line_address_t];
    longint        stall_end;
    longint        start;
    longint        latency;
    longint        worst = -1;
    line_address_t worst_line;
    line_address_t line;
    int            late = 0;
    int            missing = 0;

    // a held lane can take its first beat before the release, so the marks come first
    for (int lane = 0; lane < LANES; lane++)
      store_marks[lane] = store_cycles[lane].size();
    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      stores[lane] = unit_descriptor(1'b1, region(lane, 8), FLOOD_BEATS);
      push(lane, stores[lane]);
    end
    for (int port = 0; port < GROUPS; port++) begin
      port_latency_min[port] = 10;
      port_latency_max[port] = 10;
      port_stalled[port] = 1'b1;
      port_release[port] = 0;
      request_marks[port] = request_lines[port].size();
    end
    reg_write(REG_HOLD, 32'h0);
    start = cycle;

    wait_cycles(FLOOD_STALL);
    for (int port = 0; port < GROUPS; port++)
      port_stalled[port] = 1'b0;
    stall_end = cycle;
    wait_quiet();

    // first write of each line on its port
    for (int port = 0; port < GROUPS; port++)
      for (int i = request_marks[port]; i < request_lines[port].size(); i++)
        if (request_writes[port][i] && !reached.exists(request_lines[port][i]))
          reached[request_lines[port][i]] = request_cycles[port][i];

    for (int lane = 0; lane < LANES; lane++) begin
      if (store_cycles[lane].size() - store_marks[lane] != FLOOD_BEATS) begin
        fail($sformatf("lane %0d took %0d of its %0d store beats", lane, store_cycles[lane].size() - store_marks[lane],
                       FLOOD_BEATS));
        continue;
      end
      for (int k = 0; k < FLOOD_BEATS; k++) begin
        line = line_of(stores[lane].base) + line_address_t'(k);
        if (!reached.exists(line)) begin
          missing++;
          continue;
        end
        latency = reached[line] - (store_cycles[lane][store_marks[lane] + k] > stall_end ?
                                   store_cycles[lane][store_marks[lane] + k] : stall_end);
        if (latency > worst) begin
          worst = latency;
          worst_line = line;
        end
        if (latency > FLOOD_BOUND)
          late++;
      end
    end
    $display("four lanes stored %0d lines from cycle %0d, credits held back until cycle %0d: the last beat at cycle %0d, longest wait to the port %0d cycles (line %07h), %0d writes over %0d cycles, %0d never on a port",
             LANES * FLOOD_BEATS, start, stall_end, store_cycles[0][store_cycles[0].size() - 1], worst, worst_line,
             late, FLOOD_BOUND, missing);
    if (missing > 0)
      fail($sformatf("%0d of %0d written lines never reached their port", missing, LANES * FLOOD_BEATS));
    if (late > 0)
      fail($sformatf("%0d of %0d writes reached their port more than %0d cycles after their beat or the end of the credit stall, the worst line %07h after %0d cycles; with credits returned every accepted write must reach the scratchpad in bounded time",
                     late, LANES * FLOOD_BEATS, FLOOD_BOUND, worst_line, worst));
    for (int port = 0; port < GROUPS; port++) begin
      port_latency_min[port] = 1;
      port_latency_max[port] = 3;
    end
  endtask

  task automatic report_lone_write(int group, bit [31:0] address, int found, longint beat_cycle, int reads,
                                   string what);
    line_address_t line = line_of(address);
    if (found < 0)
      for (int i = 0; i < request_lines[group].size(); i++)
        if (found < 0 && request_writes[group][i] && request_lines[group][i] == line)
          found = i;
    if (found < 0)
      fail($sformatf("%s: the write of line %07h never reached port %0d", what, line, group));
    else
      $display("%s: the write of line %07h reached port %0d %0d cycles after its beat (bound %0d), %0d reads of lanes 0 to 2 on the port meanwhile",
               what, line, group, request_cycles[group][found] - beat_cycle, WRITE_BOUND, reads);
  endtask

  // READ AND WRITE ON A SCARCE PORT
  // Every port returns a credit 1 to 3 cycles after each request, and port 1 never returns two
  // credits less than three cycles apart. Lanes 0 to 2 store 8-byte elements one a line to group
  // 1, so the pending buffer is full within a few hundred cycles and its drains, all first class,
  // take every credit that comes back. 1,500 cycles after they start, lane 3 is released with a
  // load of one element of line X of group 1 and a store of one element to X.
  // The read cannot be seen before the port, so it is counted from the release of HOLD as in the
  // latency run. The crossing takes at most 16 hclk cycles (34 clk cycles) and the request path
  // 7. The port grants reads and first-class drains in turn while both wait, so the read leaves
  // behind at most one drain once a credit is back, that is within two credit intervals of 3 to
  // 6 cycles. The read then leaves within 53 cycles, and the check allows SCARCE_READ_BOUND.
  // The write is counted from its beat, or from the release if the lane took the beat while held.
  // It reaches the input registers within 20 cycles and is admitted behind at most three older
  // writes of lanes 0 to 2, each of which waits for a drain to free an entry. Its entry has
  // expired within 130 cycles, and at most 63 drains go ahead of it, each one credit interval.
  // With 20 cycles for the pipes the write leaves within about 570 cycles, and the check allows
  // SCARCE_WRITE_BOUND. Both must leave while lanes 0 to 2 still store, or the case is void.
  localparam int SCARCE_STORES = 2500;
  localparam int SCARCE_START = 1500;
  localparam int SCARCE_READ_BOUND = 64;
  localparam int SCARCE_WRITE_BOUND = 600;

  task automatic test_scarceread();
    int            group = 1;
    bit [31:0]     address = at_group(region(3, 2) + 24, group);
    line_address_t line = line_of(address);
    int            id;
    int            mark;
    int            scanned;
    int            read_found = -1;
    int            write_found = -1;
    int            drains = 0;
    real           sample_time;
    longint        streams_start;
    longint        release_edge;
    longint        write_start = -1;
    longint        read_end;
    longint        write_end;
    longint        last_beat;
    longint        streams_end = -1;

    for (int port = 0; port < GROUPS; port++) begin
      port_latency_min[port] = 1;
      port_latency_max[port] = 3;
    end
    port_credit_spacing[group] = 3;

    // store streams of lanes 0 to 2
    reg_write(REG_HOLD, 32'hF);
    for (int lane = 0; lane < 3; lane++)
      push(lane, group_walk(1'b1, at_group(region(lane), group), 3, SCARCE_STORES));
    clear_statistics();
    reg_write(REG_HOLD, 32'h8);
    streams_start = cycle;

    // lane 3 held with its load and store of X
    push(3, strided_descriptor(1'b0, address, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    push(3, strided_descriptor(1'b1, address, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    while (cycle < streams_start + SCARCE_START)
      @(posedge clk);

    // release of lane 3
    mark = request_lines[group].size();
    id = ahb_queue(REG_HOLD, 1'b1, 32'h0);
    while (!ahb_start_times.exists(id))
      @(posedge hclk);
    sample_time = ahb_start_times[id] + HCLK_PERIOD;
    while ($realtime <= sample_time)
      @(posedge clk);
    release_edge = cycle;

    // read and write of X on the port
    scanned = mark;
    while (write_found < 0 && cycle <= (write_start < 0 ? release_edge : write_start) + SCARCE_WRITE_BOUND) begin
      @(posedge clk);
      if (write_start < 0 && store_cycles[3].size() > 0)
        write_start = store_cycles[3][0] > release_edge ? store_cycles[3][0] : release_edge;
      for (; scanned < request_lines[group].size(); scanned++)
        if (request_lines[group][scanned] == line) begin
          if (!request_writes[group][scanned] && read_found < 0)
            read_found = scanned;
          if (request_writes[group][scanned] && write_found < 0)
            write_found = scanned;
        end
    end
    ahb_wait(id);

    read_end = release_edge + SCARCE_READ_BOUND;
    if (read_found < 0 || request_cycles[group][read_found] > read_end)
      fail($sformatf("lane 3's read of line %07h was not on sp%0d_req_valid within %0d cycles of its release, while lanes 0 to 2 kept the pending buffer full with writes to the port; reads and first-class drains must take turns on a port",
                     line, group, SCARCE_READ_BOUND));
    else
      read_end = request_cycles[group][read_found];
    if (write_start < 0) begin
      fail($sformatf("lane 3 did not take its store beat to line %07h within %0d cycles of its release", line,
                     SCARCE_WRITE_BOUND));
      write_end = cycle;
    end else begin
      write_end = write_start + SCARCE_WRITE_BOUND;
      if (write_found < 0 || request_cycles[group][write_found] > write_end)
        fail($sformatf("lane 3's write of line %07h was not on sp%0d_req_valid within %0d cycles of its beat, while lanes 0 to 2 kept the pending buffer full with writes to the port; with credits returned an accepted write must reach the scratchpad in bounded time",
                       line, group, SCARCE_WRITE_BOUND));
      else
        write_end = request_cycles[group][write_found];
    end
    for (int i = mark; i < request_lines[group].size() && request_cycles[group][i] <= write_end; i++)
      drains += request_writes[group][i] && request_lines[group][i] != line;

    // The last 64 entries drain one every three cycles, longer than the quiet wait allows.
    wait_streams(9 * 3 * SCARCE_STORES);
    wait_cycles(400);
    wait_quiet();

    // lanes 0 to 2 still storing
    for (int lane = 0; lane < 3; lane++) begin
      last_beat = store_cycles[lane].size() > 0 ? store_cycles[lane][store_cycles[lane].size() - 1] : -1;
      if (lane == 0 || last_beat < streams_end)
        streams_end = last_beat;
      if (last_beat <= read_end || last_beat <= write_end)
        fail($sformatf("lane %0d took its last store beat at cycle %0d, before lane 3's read and write of line %07h had left or run out of time (cycles %0d and %0d), so the case is void",
                       lane, last_beat, line, read_end, write_end));
    end

    // figures, found again if they left after the window
    for (int i = mark; i < request_lines[group].size(); i++)
      if (request_lines[group][i] == line) begin
        if (!request_writes[group][i] && read_found < 0)
          read_found = i;
        if (request_writes[group][i] && write_found < 0)
          write_found = i;
      end
    if (read_found < 0 || write_found < 0 || write_start < 0)
      fail($sformatf("lane 3's read or write of line %07h never reached port %0d", line, group));
    else
      $display("scarce port %0d: lane 3's read of line %07h left %0d cycles after its release (bound %0d), its write %0d cycles after its beat (bound %0d), %0d drains of lanes 0 to 2 on the port meanwhile; lanes 0 to 2 stored until cycle %0d",
               group, line, request_cycles[group][read_found] - release_edge, SCARCE_READ_BOUND,
               request_cycles[group][write_found] - write_start, SCARCE_WRITE_BOUND, drains, streams_end);
  endtask

  // NEW READ BESIDE RELEASED READS
  // Every port returns a credit 1 to 3 cycles after each request. Lane 0 stores 8-byte elements
  // one a line to group 2. 800 cycles later lanes 1 and 2 are pushed with loads of the even and
  // the odd lines of that walk, from 24 elements behind the element k that lane 0 has stored when
  // they are released. Their reads then keep up with lane 0's entries, so nearly every one is
  // held on a pending entry and released by its drain. They are released at k rather than at
  // once, because a start further behind leaves their reads behind the drains, where they are new
  // reads and the case is void. These loads meet lane 0's writes without a barrier, so each may
  // return the old or the new bytes. From 400 cycles later lane 3 is released eight times, at
  // different phases of that traffic, each time with a load of one element of an untouched line X
  // of group 2 and a store of one element to X. In the ECO revision the walk leaves lane 0's
  // megabyte, but its lines keep address bits 11:8 at zero and the lines X do not.
  // The read is counted from the release of HOLD as in the scarce port run. The crossing takes at
  // most 16 hclk cycles (34 clk cycles) and the request path 7. The port then grants it after at
  // most 15 other reads and 16 drains, within 32 cycles, since credits that come back within 3
  // cycles leave it far more than two. That makes 73 cycles.
  // The write is counted from its beat, or from the release if the lane took the beat while held.
  // It reaches the input register within 20 cycles and is admitted behind at most one write of
  // lane 0, each waiting for a drain to free an entry (5 cycles). From the input register it
  // leaves within 453 cycles plus the 32 that lane 3's own read of X may take ahead of it. That
  // makes 515 cycles.
  // Lanes 1 and 2 must still load when both have left, and nine in ten of their reads during the
  // probes must leave within 8 cycles of the write of their line, which shows them held and
  // released. Otherwise the case is void.
  localparam int RELEASED_STORES = 2500;
  localparam int RELEASED_LOADS_AT = 800;
  localparam int RELEASED_LEAD = 64;          // more than lane 0 stores while lanes 1 and 2 are pushed
  localparam int RELEASED_LAG = 24;
  localparam int RELEASED_PROBE_AT = 400;
  localparam int RELEASED_PROBES = 8;
  localparam int RELEASED_SPACING = 263;      // odd, so that the probes meet the traffic at different phases
  localparam int RELEASED_READ_BOUND = 80;    // 34 crossing, 7 request path and 32 grants make 73
  localparam int RELEASED_WRITE_BOUND = 540;  // 30 to admission, 453 and 32 for the read of X make 515

  // Lane 3 is held with a load and a store of one element at address. It is released at the
  // first edge at or after start, and port g is watched until the write of the line leaves or
  // its bound runs out.
  task automatic release_probe(int group, bit [31:0] address, longint start, output int read_found,
                               output int write_found, output longint release_edge, output longint write_start);
    line_address_t line = line_of(address);
    int            mark = request_lines[group].size();
    int            store_mark = store_cycles[3].size();
    int            scanned;
    int            id;
    real           sample_time;

    read_found = -1;
    write_found = -1;
    write_start = -1;
    push(3, strided_descriptor(1'b0, address, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    push(3, strided_descriptor(1'b1, address, 3, 1, 1, 1, 1, 0, 0, 0, 0));
    while (cycle < start)
      @(posedge clk);

    // release of lane 3
    id = ahb_queue(REG_HOLD, 1'b1, 32'h0);
    while (!ahb_start_times.exists(id))
      @(posedge hclk);
    sample_time = ahb_start_times[id] + HCLK_PERIOD;
    while ($realtime <= sample_time)
      @(posedge clk);
    release_edge = cycle;

    // read and write of the line on the port
    scanned = mark;
    while (write_found < 0 && cycle <= (write_start < 0 ? release_edge : write_start) + RELEASED_WRITE_BOUND) begin
      @(posedge clk);
      if (write_start < 0 && store_cycles[3].size() > store_mark)
        write_start = store_cycles[3][store_mark] > release_edge ? store_cycles[3][store_mark] : release_edge;
      for (; scanned < request_lines[group].size(); scanned++)
        if (request_lines[group][scanned] == line) begin
          if (!request_writes[group][scanned] && read_found < 0)
            read_found = scanned;
          if (request_writes[group][scanned] && write_found < 0)
            write_found = scanned;
        end
    end
    ahb_wait(id);
  endtask

  task automatic test_releasedread();
    int            group = 2;
    descriptor_t   stores = strided_descriptor(1'b1, at_group(region(0), group), 3, RELEASED_STORES, 1, 1, 1,
                                               GROUP_STRIDE, 0, 0, 0);
    descriptor_t   loads;
    memory_image   untouched = new();
    beat_t         beat;
    bit [31:0]     address [RELEASED_PROBES];
    int            read_found [RELEASED_PROBES];
    int            write_found [RELEASED_PROBES];
    longint        release_edge [RELEASED_PROBES];
    longint        write_start [RELEASED_PROBES];
    longint        read_end;
    longint        write_end;
    longint        leave_end = 0;
    longint        streams_start;
    longint        loads_start;
    longint        loads_end = -1;
    longint        last_load;
    string         read_figures = "";
    string         write_figures = "";
    int            stored;
    int            port_mark;
    int            stream_reads = 0;
    int            followed = 0;
    longint        written [line_address_t];
    int            first;
    int            element;
    int            mark;
    int            probes = 0;
    int            late = 0;
    line_address_t line;

    for (int port = 0; port < GROUPS; port++) begin
      port_latency_min[port] = 1;
      port_latency_max[port] = 3;
    end

    // store walk of lane 0
    reg_write(REG_HOLD, 32'hF);
    untouched.copy_from(reference);
    push(0, stores);
    reg_write(REG_HOLD, 32'hE);
    streams_start = cycle;
    while (cycle < streams_start + RELEASED_LOADS_AT)
      @(posedge clk);

    // loads of lanes 1 and 2 on lane 0's lines, held until lane 0 has stored element k
    stored = store_cycles[0].size() + RELEASED_LEAD;
    first = (stored - RELEASED_LAG) & ~1;
    for (int lane = 1; lane < 3; lane++) begin
      element = first + lane - 1;
      loads = strided_descriptor(1'b0, element_address(stores, element), 3, (RELEASED_STORES - element + 1) / 2, 1, 1,
                                 1, 2 * GROUP_STRIDE, 0, 0, 0);
      mark = expected_loads[lane].size();
      push(lane, loads);
      for (int k = mark; k < expected_loads[lane].size(); k++) begin
        beat = expected_loads[lane][k];
        beat.either = 1'b1;
        beat.other = load_beat(untouched, loads, k - mark);
        expected_loads[lane][k] = beat;
      end
    end
    while (store_cycles[0].size() < stored)
      @(posedge clk);
    port_mark = request_lines[group].size();
    reg_write(REG_HOLD, 32'h8);
    loads_start = cycle;

    // probes of lane 3, until one misses a bound
    for (int probe = 0; probe < RELEASED_PROBES && late == 0; probe++) begin
      address[probe] = at_group(region(3, 2 + probe) + 32'h800 + 24, group);
      line = line_of(address[probe]);
      if (probe > 0)
        reg_write(REG_HOLD, 32'h8);
      release_probe(group, address[probe], loads_start + RELEASED_PROBE_AT + probe * RELEASED_SPACING,
                    read_found[probe], write_found[probe], release_edge[probe], write_start[probe]);
      probes++;

      read_end = release_edge[probe] + RELEASED_READ_BOUND;
      if (read_found[probe] < 0 || request_cycles[group][read_found[probe]] > read_end) begin
        fail($sformatf("probe %0d: lane 3's read of line %07h was not on sp%0d_req_valid within %0d cycles of its release, while lanes 1 and 2 kept reads on the port that its drains release; released and new reads must take turns on a port",
                       probe, line, group, RELEASED_READ_BOUND));
        late++;
      end else
        read_end = request_cycles[group][read_found[probe]];
      if (write_start[probe] < 0) begin
        fail($sformatf("probe %0d: lane 3 did not take its store beat to line %07h within %0d cycles of its release",
                       probe, line, RELEASED_WRITE_BOUND));
        write_end = cycle;
        late++;
      end else begin
        write_end = write_start[probe] + RELEASED_WRITE_BOUND;
        if (write_found[probe] < 0 || request_cycles[group][write_found[probe]] > write_end) begin
          fail($sformatf("probe %0d: lane 3's write of line %07h was not on sp%0d_req_valid within %0d cycles of its beat, while lanes 1 and 2 kept reads on the port that its drains release; with credits returned an accepted write must reach the scratchpad in bounded time",
                         probe, line, group, RELEASED_WRITE_BOUND));
          late++;
        end else
          write_end = request_cycles[group][write_found[probe]];
      end
      if (read_end > leave_end)
        leave_end = read_end;
      if (write_end > leave_end)
        leave_end = write_end;
    end

    // reads of lanes 1 and 2 that follow the write of their line on the port
    for (int i = port_mark; i < request_lines[group].size() && request_cycles[group][i] <= leave_end; i++)
      if (request_writes[group][i])
        written[request_lines[group][i]] = request_cycles[group][i];
      else if (request_tags[group][i][7:6] != 2'd3 && request_cycles[group][i] > release_edge[0]) begin
        stream_reads++;
        if (written.exists(request_lines[group][i]) && request_cycles[group][i] - written[request_lines[group][i]] <= 8)
          followed++;
      end
    if (stream_reads == 0 || followed < stream_reads * 9 / 10)
      fail($sformatf("only %0d of the %0d reads of lanes 1 and 2 on port %0d during the probes left within 8 cycles of the write of their line, so the case no longer holds their reads on lane 0's entries",
                     followed, stream_reads, group));

    wait_streams(20 * RELEASED_STORES);
    wait_quiet();

    // lanes 1 and 2 still loading
    for (int lane = 1; lane < 3; lane++) begin
      last_load = load_cycles[lane].size() > 0 ? load_cycles[lane][load_cycles[lane].size() - 1] : -1;
      if (loads_end < 0 || last_load < loads_end)
        loads_end = last_load;
      if (last_load <= leave_end)
        fail($sformatf("lane %0d took its last load beat at cycle %0d, before lane 3's reads and writes had left or run out of time (cycle %0d), so the case is void",
                       lane, last_load, leave_end));
    end

    // figures, found again for a probe that left after its window
    for (int probe = 0; probe < probes; probe++) begin
      line = line_of(address[probe]);
      for (int i = 0; i < request_lines[group].size(); i++)
        if (request_lines[group][i] == line && request_cycles[group][i] > release_edge[probe]) begin
          if (!request_writes[group][i] && read_found[probe] < 0)
            read_found[probe] = i;
          if (request_writes[group][i] && write_found[probe] < 0)
            write_found[probe] = i;
        end
      if (read_found[probe] < 0 || write_found[probe] < 0 || write_start[probe] < 0) begin
        fail($sformatf("probe %0d: lane 3's read or write of line %07h never reached port %0d", probe, line, group));
        continue;
      end
      read_figures = {read_figures, $sformatf(" %0d", request_cycles[group][read_found[probe]] - release_edge[probe])};
      write_figures = {write_figures, $sformatf(" %0d", request_cycles[group][write_found[probe]] - write_start[probe])};
    end
    $display("released reads on port %0d, %0d of %0d probes: lane 3's read left%s cycles after its release (bound %0d), its write%s cycles after its beat (bound %0d); lanes 1 and 2 loaded from element %0d of lane 0 until cycle %0d",
             group, probes, RELEASED_PROBES, read_figures, RELEASED_READ_BOUND, write_figures, RELEASED_WRITE_BOUND,
             first, loads_end);
  endtask

  // BUSY DURING A STORE
  // The engine presents the first two beats and then nothing for 300 cycles. Meanwhile lane 3
  // loads the line of the first element, and the stored bytes that it returns show that the beats
  // taken so far are visible. Stores done must still read 0, because the descriptor has taken only
  // part of its beats.
  task automatic store_waits_for_beats(int lane, descriptor_t d, string what);
    descriptor_t   probe = unit_descriptor(1'b0, d.base & ~32'h3F, 1);
    line_data_t    probe_line;
    bit [7:0]      status;
    int            mark = store_cycles[lane].size();
    int            probe_mark = delivered_loads[3].size();
    int            probe_id;
    int            settled = -1;
    int            done_reads = 0;
    bit            probe_stored = 1'b0;
    longint        last_beat;

    store_beats_allowed[lane] = 0;
    push(lane, d);
    wait_cycles(20);
    read_status(lane, status);
    if (!status[0])
      fail($sformatf("%s: lane %0d busy 0 while its store waits for its first beat (LSTAT byte %02h)", what, lane,
                     status));

    store_beats_allowed[lane] = 2;
    for (int waited = 0; waited < 100 && store_cycles[lane].size() - mark < 2; waited++)
      @(posedge clk);
    if (store_cycles[lane].size() - mark != 2) begin
      fail($sformatf("%s: lane %0d took %0d of the first two beats", what, lane, store_cycles[lane].size() - mark));
      store_beats_allowed[lane] = -1;
      return;
    end

    // lane 3 reads the first element's line back
    wait_cycles(20);
    probe_line = load_beat(reference, probe, 0);
    expected_loads[3].push_back('{probe_line, 1'b1, -1, 0, 1'b0, '0, 1'b1});
    for (int word = 0; word < 7; word++)
      void'(ahb_queue(desc_register(3, word), 1'b1, descriptor_word(probe, word)));
    probe_id = ahb_queue(push_register(3), 1'b1, descriptor_word(probe, 7));

    for (int poll = 0; poll < 3; poll++) begin
      wait_cycles(80);
      read_status(lane, status);
      if (!status[0])
        fail($sformatf("%s: lane %0d busy 0 %0d cycles after beat 2 while its active store descriptor waits for beats 3 and 4 (LSTAT byte %02h)",
                       what, lane, cycle - store_cycles[lane][mark + 1], status));
      done_reads += status[1];
      if (status[1])
        fail($sformatf("%s: lane %0d stores done 1 %0d cycles after beat 2 while its store descriptor has taken 2 of its 4 beats (LSTAT byte %02h)",
                       what, lane, cycle - store_cycles[lane][mark + 1], status));
    end
    if (store_cycles[lane].size() - mark != 2)
      fail($sformatf("%s: lane %0d took a beat that the engine did not offer", what, lane));
    if (ahb_results[probe_id].error || ahb_results[probe_id].aborted)
      fail($sformatf("%s: the PUSH of lane 3's read was refused", what));
    if (delivered_loads[3].size() == probe_mark) begin
      fail($sformatf("%s: lane 3's read of line %07h did not return within the gap", what, line_of(probe.base)));
      expected_loads[3].delete();
    end else if (delivered_loads[3][probe_mark] == probe_line)
      probe_stored = 1'b1;
    else
      fail($sformatf("%s: lane 3 read line %07h without the bytes of beat 1 (%s), so the case no longer shows the beats taken so far visible",
                     what, line_of(probe.base), first_byte_difference(delivered_loads[3][probe_mark], probe_line)));

    // busy falls and stores done rises once the last beat is taken and written
    store_beats_allowed[lane] = -1;
    wait_for_stores(lane);
    last_beat = store_cycles[lane][store_cycles[lane].size() - 1];
    for (int poll = 0; poll < 20 && settled < 0; poll++) begin
      read_status(lane, status);
      if (!status[0] && status[1] && status[7:3] == 5'd0)
        settled = poll;
    end
    if (settled < 0)
      fail($sformatf("%s: lane %0d still shows LSTAT byte %02h after its last beat", what, lane, status));
    else
      $display("%s: lane 3 read %s bytes during the gap, stores done 1 in %0d of 3 reads, lane %0d idle with stores done at read %0d, %0d cycles after its last beat",
               what, probe_stored ? "the stored" : "other", done_reads, lane, settled, cycle - last_beat);
  endtask

  task automatic test_storebusy();
    store_waits_for_beats(2, unit_descriptor(1'b1, region(2) + 32'd64, 4), "unit-stride store");
    store_waits_for_beats(0, strided_descriptor(1'b1, region(0) + 16, 3, 4, 1, 1, 1, 64, 0, 0, 0), "strided store");
    wait_quiet();
  endtask

  // FABRIC RESET DURING A PUSH
  // hresetn falls in steps of 100 ps over the whole wait of a PUSH for the crossing, as a PUSH
  // alone shows it, and rises three hclk cycles later. Each case starts at an hclk edge at one of
  // eight clk phases in turn, so the falls meet many clk phases too. In every other case lane 2's
  // DESC words are staged and a read of them follows the PUSH on the bus, so the address moves to
  // another lane while the PUSH waits. The descriptor must arrive whole, as two beats of its own
  // lines, or not at all, and HOLD and the error flags must not change.
  // A second sweep of 28 falls over the same time repeats this with three loads pushed to each
  // of lanes 1 and 0 while HOLD stops both. Those must keep their place in LSTAT through the
  // reset and then, released, all execute whole.
  localparam int QUEUED_FALLS = 28;

  int pushreset_queued;
  int pushreset_dropped;
  bit pushreset_phases [8];

  function automatic int unchecked_loads(int lane);
    int count = 0;
    foreach (expected_loads[lane][k])
      count += !expected_loads[lane][k].kept;
    return count;
  endfunction

  task automatic push_under_fabric_reset(int index, real offset, output int waits, input bit queued = 1'b0);
    descriptor_t d = unit_descriptor(1'b0, region(1, 3) + 32'(128 * index), 2);
    descriptor_t other = unit_descriptor(1'b0, region(2, 3) + 32'(128 * index), 3);
    descriptor_t waiting [2];
    bit          other_lane = index % 2 == 1;
    int          mark = delivered_loads[1].size();
    int          push_id;
    int          last_id;
    int          delivered;
    int          rise;
    real         phase;
    bit [31:0]   lstat;
    bit [31:0]   lstat_before;
    bit          accepted;
    string       what;

    what = offset < 0.0 ? "PUSH without reset" : $sformatf("fabric reset %0.2f ns into the PUSH", offset);
    if (queued)
      what = {what, " with descriptors queued"};

    // A held lane takes at most two descriptors, so one of three stays in its queue
    if (queued) begin
      reg_write(REG_HOLD, 32'hB);
      for (int lane = 1; lane >= 0; lane--) begin
        waiting[lane] = unit_descriptor(1'b0, region(lane, 5) + 32'(128 * index), 1);
        push(lane, waiting[lane]);
        for (int again = 0; again < 2; again++) begin
          push_as(lane, waiting[lane], reference, accepted, -1, 1'b1);
          if (!accepted)
            fail($sformatf("case %0d, %s: a PUSH to lane %0d was refused", index, what, lane));
        end
      end
      reg_read(REG_LSTAT, lstat_before);
      if (lane_status(lstat_before, 1)[7:3] == 5'd0 || lane_status(lstat_before, 0)[7:3] == 5'd0)
        fail($sformatf("case %0d, %s: LSTAT %08h shows no descriptor left in the queues of lanes 0 and 1, so the case no longer reaches queued descriptors",
                       index, what, lstat_before));
    end

    align_clk_phase((real'((index * 3) % 8) + 0.5) * clk_period / 8.0);
    for (int k = 0; k < 2; k++)
      expected_loads[1].push_back('{load_beat(reference, d, k), k == 1, -1, k, 1'b0, '0, 1'b1});
    if (other_lane)
      for (int word = 0; word < 7; word++)
        void'(ahb_queue(desc_register(2, word), 1'b1, descriptor_word(other, word)));
    for (int word = 0; word < 7; word++)
      void'(ahb_queue(desc_register(1, word), 1'b1, descriptor_word(d, word)));
    push_id = ahb_queue(push_register(1), 1'b1, descriptor_word(d, 7));
    last_id = push_id;
    if (other_lane)
      last_id = ahb_queue(desc_register(2, 0), 1'b0, '0);

    if (offset >= 0.0) begin
      while (!ahb_start_times.exists(push_id)) begin
        @(posedge hclk);
        #0.001;
      end
      #(ahb_start_times[push_id] + offset - $realtime);

      // The master's reset is asynchronous as well, so the bus is IDLE from the fall on. The
      // address stays, and the slave sees ahb_hready high while hresetn is low.
      hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      phase = $realtime - clk_edge_time;
      pushreset_phases[int'($floor(phase / clk_period * 8.0)) % 8] = 1'b1;
      repeat (3) @(posedge hclk);
      fabric_reset_release();
    end
    ahb_wait(last_id);
    waits = ahb_results[push_id].waits;
    wait_cycles(30);

    // The queued loads keep their place, and the PUSH adds one to lane 1's level or nothing
    if (queued) begin
      reg_read(REG_LSTAT, lstat);
      rise = int'(lane_status(lstat, 1)[7:3]) - int'(lane_status(lstat_before, 1)[7:3]);
      if (rise != 0 && rise != 1)
        fail($sformatf("case %0d, %s: lane 1 queue level went from %0d to %0d", index, what,
                       lane_status(lstat_before, 1)[7:3], lane_status(lstat, 1)[7:3]));
      if (lane_status(lstat, 0) != lane_status(lstat_before, 0))
        fail($sformatf("case %0d, %s: lane 0 LSTAT byte went from %02h to %02h through a fabric reset", index, what,
                       lane_status(lstat_before, 0), lane_status(lstat, 0)));
      reg_write(REG_HOLD, 32'h8);
      for (int waited = 0; waited < 600 && unchecked_loads(0) + unchecked_loads(1) > 0; waited++)
        @(posedge clk);
      if (unchecked_loads(0) + unchecked_loads(1) > 0) begin
        fail($sformatf("case %0d, %s: lanes 0 and 1 still wait for %0d and %0d beats of their queued descriptors",
                       index, what, unchecked_loads(0), unchecked_loads(1)));
        expected_loads[0].delete();
      end
      wait_cycles(30);
    end
    reg_read(REG_LSTAT, lstat);

    delivered = delivered_loads[1].size() - mark;
    if (ahb_results[push_id].error)
      fail($sformatf("case %0d, %s: the PUSH answered ERROR", index, what));
    if (delivered == 2) begin
      pushreset_queued++;
      for (int k = 0; k < 2; k++)
        if (delivered_loads[1][mark + k] != load_beat(reference, d, k))
          fail($sformatf("case %0d, %s: lane 1 beat %0d is not of the pushed descriptor, so it was not queued whole: %s", index, what, k,
                         first_byte_difference(delivered_loads[1][mark + k], load_beat(reference, d, k))));
    end else if (delivered == 0) begin
      pushreset_dropped++;
      if (!ahb_results[push_id].aborted)
        fail($sformatf("case %0d, %s: the PUSH answered OKAY and its descriptor never ran", index, what));
    end else
      fail($sformatf("case %0d, %s: lane 1 delivered %0d beats for a descriptor of 2, so it was neither queued whole nor dropped",
                     index, what, delivered));
    if (queued && rise != (delivered == 2 ? 1 : 0))
      fail($sformatf("case %0d, %s: lane 1 queue level rose by %0d through the PUSH and %0d beats of it were delivered",
                     index, what, rise, delivered));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_status(lstat, lane)[2]) begin
        fail($sformatf("case %0d, %s: lane %0d error flag set (LSTAT %08h), so a torn descriptor was queued or an error flag changed",
                       index, what, lane, lstat));
        reg_write(REG_ERRCLR, 32'(1) << lane);
      end
    if (lane_status(lstat, 1)[0] || lane_status(lstat, 1)[7:3] != 5'd0)
      fail($sformatf("case %0d, %s: lane 1 still busy or queued (LSTAT %08h)", index, what, lstat));
    expected_loads[1].delete();
  endtask

  // BACK-TO-BACK RESETS
  // A reset of 5 ns is followed, 0 to 20 ns after its release in steps of 0.5 ns, by a second
  // reset of 0.3 to 5 ns. Either may be a core or a fabric reset. In the first hclk cycle after
  // the second release the master writes HOLD and then reads LSTAT and HOLD. Each transfer must
  // end within PAIR_PATIENCE hclk cycles. The write answers OKAY and HOLD then reads the written
  // value, or, only when a core reset took part, it answers ERROR and HOLD keeps what the resets
  // left. A transfer that never ends is recovered by long resets of both domains.
  localparam real PAIR_FIRST_WIDTH = 5.0;
  localparam int  PAIR_PATIENCE = 64;
  localparam int  PAIR_STARTS = 41;

  bit [3:0] pair_hold;   // HOLD as the resets and writes so far leave it
  int       pair_failed;
  int       pair_hangs;
  int       pair_errors;
  int       pair_longest;  // wait states of the slowest transfer that ended

  function automatic string reset_name(bit core);
    if (core)
      return "core";
    return "fabric";
  endfunction

  function automatic string pair_access(int offset);
    string name [3] = '{"HOLD write in the first cycle after it", "LSTAT read after it", "HOLD read after it"};
    return name[offset];
  endfunction

  task automatic bounded_wait(int id, output bit ended);
    for (int waited = 0; waited < PAIR_PATIENCE && ahb_done <= id; waited++)
      @(posedge hclk);
    ended = ahb_done > id;
  endtask

  task automatic reset_pulse(bit core, real width);
    if (core) begin
      rst_n = 1'b0;
      core_reset_fall = cycle;
      clear_traffic();
      #(width);
      rst_n = 1'b1;
      core_reset_rise = cycle;
      for (int lane = 0; lane < LANES; lane++)
        expected_error[lane] = 1'b0;
    end else begin
      // the master is reset as well and drives IDLE
      hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      #(width);
      hresetn = 1'b1;
    end
  endtask

  // Long resets of both domains, then every queued transfer is let through. The case has
  // already failed, so the port and bus checks rest meanwhile.
  task automatic pair_recover();
    bit ended;
    checking = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    repeat (3) @(posedge hclk);
    fabric_reset_release();
    bounded_wait(ahb_issued - 1, ended);
    if (!ended) begin
      fail("a transfer still did not end after long resets of both domains");
      finish_run();
    end
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    reg_write(REG_HOLD, 32'h0);
    pair_hold = 4'h0;
  endtask

  task automatic reset_pair(int index, bit first_core, bit second_core, real start, real width);
    bit          core_seen = first_core || second_core;
    bit [3:0]    value = pair_hold + 4'd1 + 4'(index % 13);
    bit [3:0]    expected;
    int          write_id;
    int          lstat_id;
    int          hold_id;
    bit          ended = 1'b1;
    int          errors_before = errors;
    bit [31:0]   again;
    ahb_result_t result;
    string       what;

    if (value == 4'h0)
      value = 4'h9;
    what = $sformatf("%s reset of %0.1f ns, then a %s reset of %0.1f ns from %0.1f ns after its release",
                     reset_name(first_core), PAIR_FIRST_WIDTH, reset_name(second_core), width, start);

    @(posedge hclk);
    #(0.25);
    reset_pulse(first_core, PAIR_FIRST_WIDTH);
    #(start);
    reset_pulse(second_core, width);
    write_id = ahb_queue(REG_HOLD, 1'b1, 32'(value));
    lstat_id = ahb_queue(REG_LSTAT, 1'b0, '0);
    hold_id = ahb_queue(REG_HOLD, 1'b0, '0);
    for (int id = write_id; id <= hold_id && ended; id++) begin
      bounded_wait(id, ended);
      if (!ended) begin
        fail($sformatf("case %0d, %s: the %s did not end within %0d hclk cycles", index, what,
                       pair_access(id - write_id),
                       PAIR_PATIENCE));
        pair_hangs++;
      end
    end
    if (!ended) begin
      pair_failed++;
      pair_recover();
      return;
    end

    // the write took effect once or, refused, not at all
    for (int id = write_id; id <= hold_id; id++)
      if (ahb_results[id].waits > pair_longest)
        pair_longest = ahb_results[id].waits;
    result = ahb_results[write_id];
    expected = core_seen ? 4'h0 : pair_hold;
    if (!result.error)
      expected = value;
    else if (!core_seen)
      fail($sformatf("case %0d, %s: the HOLD write answered ERROR, though the core was never reset", index, what));
    else
      pair_errors++;
    result = ahb_results[lstat_id];
    if (!result.error && result.rdata != 32'h0202_0202)
      fail($sformatf("case %0d, %s: LSTAT reads %08h, every lane should be idle with stores done", index, what,
                     result.rdata));
    if (result.error && !core_seen)
      fail($sformatf("case %0d, %s: the LSTAT read answered ERROR, though the core was never reset", index, what));
    result = ahb_results[hold_id];
    if (result.error) begin
      if (!core_seen)
        fail($sformatf("case %0d, %s: the HOLD read answered ERROR, though the core was never reset", index, what));
      repeat (20) @(posedge hclk);
      hold_id = ahb_queue(REG_HOLD, 1'b0, '0);
      bounded_wait(hold_id, ended);
      if (!ended) begin
        fail($sformatf("case %0d, %s: a later HOLD read did not end within %0d hclk cycles", index, what,
                       PAIR_PATIENCE));
        pair_hangs++;
        pair_failed++;
        pair_recover();
        return;
      end
      result = ahb_results[hold_id];
    end
    if (result.error)
      fail($sformatf("case %0d, %s: HOLD reads still answer ERROR 20 hclk cycles after the resets", index, what));
    else if (result.rdata[3:0] != expected)
      fail($sformatf("case %0d, %s: the HOLD write of %0h answered %s and HOLD then reads %0h, expected %0h", index,
                     what, value, ahb_results[write_id].error ? "ERROR" : "OKAY", result.rdata[3:0], expected));
    pair_hold = result.error ? expected : result.rdata[3:0];
    if (errors != errors_before)
      pair_failed++;
  endtask

  task automatic reset_pair_sweep(bit first_core, bit second_core);
    real widths [5] = '{0.3, 0.8, 1.5, 3.0, 5.0};
    int  failed_before = pair_failed;
    int  hangs_before = pair_hangs;
    int  errors_before = pair_errors;
    real started = $realtime;
    bit [31:0] value;

    pair_longest = 0;
    reg_read(REG_HOLD, value);
    pair_hold = value[3:0];
    for (int step = 0; step < PAIR_STARTS; step++)
      reset_pair(step, first_core, second_core, 0.5 * step, widths[step % 5]);
    $display("%s reset followed by a %s reset, %0d starts over 0 to 20 ns: %0d cases failed, %0d transfers hung, %0d HOLD writes answered ERROR, longest wait of the others %0d hclk cycles, %0.1f us",
             reset_name(first_core), reset_name(second_core), PAIR_STARTS, pair_failed - failed_before,
             pair_hangs - hangs_before, pair_errors - errors_before, pair_longest, ($realtime - started) / 1000.0);
    reg_write(REG_HOLD, 32'h0);
  endtask

  task automatic test_resetpairs();
    pair_failed = 0;
    pair_hangs = 0;
    pair_errors = 0;
    for (int pair = 0; pair < 4; pair++)
      reset_pair_sweep(pair[1], pair[0]);
    $display("%0d back-to-back resets, %0d failed", 4 * PAIR_STARTS, pair_failed);
    wait_quiet();
  endtask

  task automatic test_pushreset();
    bit [31:0] value;
    int        waits;
    int        unused;
    int        cases = 0;
    int        phases = 0;
    int        errors_before;
    int        failed = 0;
    int        queued_failed = 0;

    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 4;
      port_latency_max[group] = 4;
    end
    reg_write(REG_HOLD, 32'h8);
    pushreset_queued = 0;
    pushreset_dropped = 0;
    push_under_fabric_reset(0, -1.0, waits);
    $display("a PUSH alone waits %0d hclk cycles", waits);
    pushreset_queued = 0;
    for (real offset = 0.05; offset < (waits + 2) * HCLK_PERIOD; offset += 0.1) begin
      cases++;
      errors_before = errors;
      push_under_fabric_reset(cases, offset, unused);
      failed += errors != errors_before;
    end
    foreach (pushreset_phases[p])
      phases += pushreset_phases[p];
    $display("%0d fabric resets over the PUSH: %0d descriptors queued whole, %0d dropped, %0d cases failed, falls in %0d of 8 clk phases",
             cases, pushreset_queued, pushreset_dropped, failed, phases);

    // the same with descriptors queued on lanes 1 and 0
    pushreset_queued = 0;
    pushreset_dropped = 0;
    for (int step = 0; step < QUEUED_FALLS; step++) begin
      errors_before = errors;
      push_under_fabric_reset(cases + 1 + step, 0.05 + step * (waits + 2) * HCLK_PERIOD / QUEUED_FALLS, unused,
                              1'b1);
      queued_failed += errors != errors_before;
    end
    $display("%0d fabric resets over the PUSH with descriptors queued: %0d descriptors queued whole, %0d dropped, %0d cases failed",
             QUEUED_FALLS, pushreset_queued, pushreset_dropped, queued_failed);

    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'h8)
      fail($sformatf("HOLD reads %08h after the fabric resets, 8 was written before them", value));
    reg_write(REG_HOLD, 32'h0);
    wait_quiet();
  endtask

  // SHORT CORE RESETS
  // rst_n pulses of 200 ps to 2 ns, each after an odd number of core accesses since the last
  // reset, the last of them a PUSH. The fall is placed against both clocks: at a chosen clk phase
  // of an hclk edge, then a chosen time after that edge. Cases take turns: a load on lane 0, a
  // store on lane 1, and a load queued on lane 3 under HOLD followed by a read of lane 0's DESC,
  // which moves the address to another lane. After the reset every lane must be idle with stores
  // done, no error and an empty queue, HOLD must read 0, and no port may move data, since no
  // command has been issued since.
  int shortreset_failed;

  function automatic void count_transfers(output int requests, output int loads, output int stores);
    requests = 0;
    loads = 0;
    stores = 0;
    foreach (request_lines[group])
      requests += request_lines[group].size();
    for (int lane = 0; lane < LANES; lane++) begin
      loads += load_cycles[lane].size();
      stores += store_cycles[lane].size();
    end
  endfunction

  task automatic short_core_reset(int index, real width, real clk_phase, real hclk_offset,
                                  descriptor_t load_a, descriptor_t store_s, descriptor_t load_b);
    int        variant = index % 3;
    int        errors_before = errors;
    int        requests;
    int        loads;
    int        stores;
    int        requests_after;
    int        loads_after;
    int        stores_after;
    real       fall_phase;
    bit [31:0] value;
    bit [31:0] lstat;
    bit        accepted;
    string     what;

    what = $sformatf("case %0d, rst_n low %0.2f ns from %0.2f ns after an hclk edge", index, width, hclk_offset);

    // three core accesses, the PUSH last
    reg_write(REG_HOLD, 32'h8);
    reg_read(REG_LSTAT, lstat);
    case (variant)
      0: begin
        push_as(0, load_a, reference, accepted, -1, 1'b1);
        wait_streams();
      end
      1: begin
        push_as(1, store_s, reference, accepted, -1, 1'b1);
        wait_streams();
      end
      default: begin
        push_as(3, load_b, reference, accepted, -1, 1'b1);
        reg_read(desc_register(0, 0), value);
      end
    endcase
    if (!accepted)
      fail($sformatf("%s: the PUSH was refused", what));
    wait_cycles(30);

    // the pulse
    align_clk_phase(clk_phase);
    #(hclk_offset);
    rst_n = 1'b0;
    fall_phase = $realtime - clk_edge_time;
    core_reset_fall = cycle;
    clear_traffic();
    #(width);
    rst_n = 1'b1;
    core_reset_rise = cycle;
    count_transfers(requests, loads, stores);
    for (int lane = 0; lane < LANES; lane++)
      expected_error[lane] = 1'b0;

    // the state after it
    repeat (20) @(posedge hclk);
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(REG_FSTAT, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fail($sformatf("%s: FSTAT still shows the core in reset", what));
    reg_read(REG_LSTAT, lstat);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_status(lstat, lane) != 8'h02)
        fail($sformatf("%s: lane %0d shows LSTAT byte %02h after the reset, not idle with stores done, no error and an empty queue",
                       what, lane, lane_status(lstat, lane)));
    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'h0)
      fail($sformatf("%s: HOLD reads %08h after the reset", what, value));
    count_transfers(requests_after, loads_after, stores_after);
    if (requests_after != requests || loads_after != loads || stores_after != stores)
      fail($sformatf("%s: %0d scratchpad requests, %0d load beats and %0d store beats after the reset, though no command was issued after it",
                     what, requests_after - requests, loads_after - loads, stores_after - stores));
    reference.copy_from(scratchpad);

    // A failed case starts the next from a long reset, so that each case stands alone
    if (errors != errors_before) begin
      note($sformatf("%s, %0.2f ns after a clk edge, failed", what, fall_phase));
      shortreset_failed++;
      core_reset_assert();
      wait_cycles(20);
      core_reset_release();
      repeat (20) @(posedge hclk);
    end
  endtask

  // SHORT RESET IN MID-TRAFFIC
  // Lane 0 is stopped by HOLD in the middle of a load with two more queued behind it, lane 1 loads,
  // lane 2 stores, and lane 3 stores lines and loads them back, while every port has several
  // requests out and returns waiting. The rst_n pulse falls a chosen time ahead of a clk edge.
  // Afterwards every lane must be idle with stores done, no error and an empty queue, HOLD must
  // read 0, and no port may move anything until a command is issued. The scratchpad then holds
  // back every credit, and each port must send exactly 32 requests, so no credit of before the
  // reset is counted. Released, loads and stores must run to the same memory as the model, with
  // no return, load beat or write of before the reset.
  int traffic_failed;

  // A port counts as busy before a pulse when it had a request in the last BUSY_WINDOW cycles.
  // The ECO revision takes 16, because there one pulse found two ports quiet for 10 and 12 cycles
  // in ongoing traffic.
  localparam int BUSY_WINDOW = ECO_REVISION ? 16 : 8;

  task automatic pulse_in_traffic(int index, real width, real lead);
    int        errors_before = errors;
    int        request_marks [GROUPS];
    int        busy_ports = 0;
    bit        launched = 1'b0;
    int        requests;
    int        loads;
    int        stores;
    int        requests_after;
    int        loads_after;
    int        stores_after;
    bit [31:0] value;
    bit [31:0] lstat;
    string     what;

    what = $sformatf("pulse %0d, rst_n low %0.2f ns from %0.2f ns ahead of a clk edge", index, width, lead);
    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 6;
      port_latency_max[group] = 14;
      port_shuffle[group] = 1'b1;
    end

    // traffic on every lane
    push(0, unit_descriptor(1'b0, phased_base(0, 6) + 32'h2000 * index, 400));
    push(0, unit_descriptor(1'b0, phased_base(0, 7) + 32'h2000 * index, 40));
    push(0, unit_descriptor(1'b0, phased_base(0, 7) + 32'h2000 * index + 32'h1000, 40));
    push(1, unit_descriptor(1'b0, phased_base(1, 6) + 32'h2000 * index, 600));
    push(2, unit_descriptor(1'b1, phased_base(2, 6) + 32'h2000 * index, 400));
    push(3, unit_descriptor(1'b1, phased_base(3, 6) + 32'h2000 * index, 200));
    push(3, unit_descriptor(1'b0, phased_base(3, 6) + 32'h2000 * index, 200));
    wait_cycles(20);
    reg_write(REG_HOLD, 32'h1);
    wait_cycles(30);
    for (int group = 0; group < GROUPS; group++)
      if (request_cycles[group].size() > 0 && request_cycles[group][request_cycles[group].size() - 1] >= cycle - BUSY_WINDOW)
        busy_ports++;
    reg_read(REG_LSTAT, lstat);
    if (busy_ports < 3 || lane_status(lstat, 0)[7:3] == 5'd0 || !lane_status(lstat, 2)[0])
      fail($sformatf("%s: %0d ports busy and LSTAT %08h before the pulse, so the case no longer resets traffic in flight",
                     what, busy_ports, lstat));

    // The pulse falls ahead of the edge that samples a request just launched
    for (int waited = 0; waited < 50 && !launched; waited++) begin
      @(posedge clk);
      #0.01;
      foreach (sp_req_valid[group])
        launched |= sp_req_valid[group];
    end
    #(clk_period - lead - 0.01);
    rst_n = 1'b0;
    core_reset_fall = cycle;
    clear_traffic();
    #(width);
    rst_n = 1'b1;
    core_reset_rise = cycle;
    count_transfers(requests, loads, stores);
    for (int lane = 0; lane < LANES; lane++)
      expected_error[lane] = 1'b0;

    // the state after it
    repeat (20) @(posedge hclk);
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(REG_FSTAT, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fail($sformatf("%s: FSTAT still shows the core in reset", what));
    reg_read(REG_LSTAT, lstat);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_status(lstat, lane) != 8'h02)
        fail($sformatf("%s: lane %0d shows LSTAT byte %02h after the reset, not idle with stores done, no error and an empty queue",
                       what, lane, lane_status(lstat, lane)));
    reg_read(REG_HOLD, value);
    if (value[3:0] != 4'h0)
      fail($sformatf("%s: HOLD reads %08h after the reset", what, value));
    count_transfers(requests_after, loads_after, stores_after);
    if (requests_after != requests || loads_after != loads || stores_after != stores)
      fail($sformatf("%s: %0d scratchpad requests, %0d load beats and %0d store beats after the reset, though no command was issued after it",
                     what, requests_after - requests, loads_after - loads, stores_after - stores));
    reference.copy_from(scratchpad);

    // credits start again at 32
    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 4;
      port_latency_max[group] = 4;
      port_shuffle[group] = 1'b0;
      port_stalled[group] = 1'b1;
      request_marks[group] = request_lines[group].size();
    end
    for (int lane = 0; lane < LANES; lane++)
      push(lane, unit_descriptor(1'b0, phased_base(lane, 8) + 32'h2000 * index, 48));
    wait_cycles(150);
    for (int group = 0; group < GROUPS; group++) begin
      if (request_lines[group].size() - request_marks[group] != PORT_CREDITS)
        fail($sformatf("%s: port %0d took %0d requests while the scratchpad held back every credit, so it did not start again with %0d",
                       what, group, request_lines[group].size() - request_marks[group], PORT_CREDITS));
      port_stalled[group] = 1'b0;
    end

    // a store and its read-back with credits flowing
    push(3, unit_descriptor(1'b1, phased_base(3, 8) + 32'h2000 * index + 32'h1000, 64));
    push(3, unit_descriptor(1'b0, phased_base(3, 8) + 32'h2000 * index + 32'h1000, 64));
    push(2, unit_descriptor(1'b0, phased_base(2, 6) + 32'h2000 * index, 64));
    wait_quiet();

    if (errors != errors_before) begin
      note($sformatf("%s failed", what));
      traffic_failed++;
      core_reset_assert();
      wait_cycles(20);
      core_reset_release();
      repeat (20) @(posedge hclk);
    end
  endtask

  task automatic test_shortreset();
    real         widths [11] = '{0.2, 0.35, 0.5, 0.65, 0.8, 1.0, 1.2, 1.4, 1.6, 1.8, 2.0};
    descriptor_t load_a = unit_descriptor(1'b0, region(0, 4) + 32'd64, 2);
    descriptor_t store_s = unit_descriptor(1'b1, region(1, 4) + 32'd128, 2);
    descriptor_t load_b = unit_descriptor(1'b0, region(3, 4) + 32'd192, 2);
    real         traffic_widths [5] = '{0.2, 0.6, 0.3, 1.2, 2.0};
    real         traffic_leads [5] = '{0.4, 0.05, 0.8, 0.02, 0.6};
    int          index = 0;
    int          failed_before;

    for (int group = 0; group < GROUPS; group++) begin
      port_latency_min[group] = 4;
      port_latency_max[group] = 4;
    end

    // DESC keeps its words through a core reset, so each lane's words are written once
    for (int word = 0; word < 7; word++) begin
      reg_write(desc_register(0, word), descriptor_word(load_a, word));
      reg_write(desc_register(1, word), descriptor_word(store_s, word));
      reg_write(desc_register(3, word), descriptor_word(load_b, word));
    end

    shortreset_failed = 0;
    foreach (widths[w]) begin
      failed_before = shortreset_failed;
      for (int combination = 0; combination < 12; combination++) begin
        short_core_reset(index, widths[w], (real'((combination * 5 + w * 3) % 8) + 0.5) * clk_period / 8.0,
                         0.25 + 0.5 * (combination % 4) + 0.03 * w, load_a, store_s, load_b);
        index++;
      end
      $display("rst_n low %0.2f ns: %0d of 12 cases failed", widths[w], shortreset_failed - failed_before);
    end
    $display("%0d short core resets, %0d failed", index, shortreset_failed);

    // short pulses with loads and stores in flight
    traffic_failed = 0;
    lag_requests = 0;
    lag_returns = 0;
    lag_loads = 0;
    lag_stores = 0;
    foreach (traffic_widths[p])
      pulse_in_traffic(p, traffic_widths[p], traffic_leads[p]);
    $display("%0d short core resets in mid-traffic, %0d failed; at the first three clk edges after the falls the block showed %0d requests, %0d returns taken, %0d load beats and %0d store beats taken, all dropped",
             $size(traffic_widths), traffic_failed, lag_requests, lag_returns, lag_loads, lag_stores);
    if (lag_requests == 0)
      fail("no request was on a port at the first clk edges after a fall of rst_n, so the pulses in mid-traffic no longer reach the case");
  endtask

  // ===========================================================================
  // ECO REVISION CASES
  // ===========================================================================

  // BANK GROUPS
  // Lane 0 reads 64 lines in a row and lane 1 a walk of 64 lines four lines apart, which covers
  // every value of the six address bits that the XOR mapping reads. Lanes 2 and 3 write 16 lines
  // four lines apart and read each back at once, so that each read is held on its entry and
  // follows the entry's drain on the port of the line. Every request must be on the port of its
  // line's group, which the port model checks, and each port must take exactly the reads of
  // lanes 0 and 1 that the model gives it.
  task automatic test_xorgroups();
    int            marks [GROUPS];
    int            expected [GROUPS];
    int            reads [GROUPS];
    int            drains [GROUPS];
    bit [31:0]     address;
    line_address_t line;
    int            group;
    int            write_index;
    int            read_index;

    for (int port = 0; port < GROUPS; port++) begin
      marks[port] = request_lines[port].size();
      expected[port] = 0;
      reads[port] = 0;
      drains[port] = 0;
    end
    for (int k = 0; k < 64; k++) begin
      expected[bank_group(line_of(region(0, 1)) + 26'(k))]++;
      expected[bank_group(line_of(region(1, 1)) + 26'(4 * k))]++;
    end

    push(0, unit_descriptor(1'b0, region(0, 1), 64));
    push(1, strided_descriptor(1'b0, region(1, 1), 2, 64, 1, 1, 1, 256, 0, 0, 0));
    for (int k = 0; k < 16; k++)
      for (int lane = 2; lane < LANES; lane++) begin
        address = region(lane, 1) + 32'(256 * k + 64 * (lane - 2));
        push(lane, strided_descriptor(1'b1, address + 8, 2, 1, 1, 1, 1, 0, 0, 0, 0));
        push(lane, unit_descriptor(1'b0, address, 1));
      end
    wait_quiet();

    for (int port = 0; port < GROUPS; port++)
      for (int i = marks[port]; i < request_lines[port].size(); i++)
        if (request_writes[port][i])
          drains[port]++;
        else if (request_tags[port][i][7:6] < 2'd2)
          reads[port]++;
    for (int port = 0; port < GROUPS; port++) begin
      $display("xorgroups: port %0d took %0d reads of lanes 0 and 1 (model %0d) and %0d drains", port, reads[port],
               expected[port], drains[port]);
      if (reads[port] != expected[port])
        fail($sformatf("xorgroups: port %0d took %0d reads of lanes 0 and 1, the model gives it %0d", port,
                       reads[port], expected[port]));
    end

    // each held read follows its line's drain on the line's port
    for (int k = 0; k < 16; k++)
      for (int lane = 2; lane < LANES; lane++) begin
        line = line_of(region(lane, 1) + 32'(256 * k + 64 * (lane - 2)));
        group = bank_group(line);
        write_index = -1;
        read_index = -1;
        for (int i = marks[group]; i < request_lines[group].size(); i++)
          if (request_lines[group][i] == line) begin
            if (request_writes[group][i] && write_index < 0)
              write_index = i;
            if (!request_writes[group][i] && read_index < 0)
              read_index = i;
          end
        if (write_index < 0 || read_index < write_index)
          fail($sformatf("xorgroups: line %07h of lane %0d left port %0d as drain %0d and read %0d", line, lane,
                         group, write_index, read_index));
      end
  endtask

  // OPEN LINES CLOSED WHEN IDLE
  // Reads of a line on its port from the marks on, and the cycles of the first two
  function automatic int line_reads(line_address_t line, int marks [GROUPS], output longint first,
                                    output longint second);
    int group = bank_group(line);
    int found = 0;
    first = -1;
    second = -1;
    for (int i = marks[group]; i < request_lines[group].size(); i++)
      if (request_lines[group][i] == line && !request_writes[group][i]) begin
        if (found == 0)
          first = request_cycles[group][i];
        if (found == 1)
          second = request_cycles[group][i];
        found++;
      end
    return found;
  endfunction

  // Lane 0 walks 4-byte elements, one a cycle: the last element of line Y, then the first
  // `others` elements of the next line, and again for `rounds` rounds. Y is hit again after
  // `others` cycles without a hit, and is read once more each round if it has closed by then.
  // Strided elements come one a cycle, so a second read leaves others + 1 cycles after the first.
  task automatic idle_walk(bit [31:0] address, int others, int rounds);
    line_address_t line = line_of(address);
    int            marks [GROUPS];
    int            wanted;
    int            found;
    longint        first;
    longint        second;

    for (int port = 0; port < GROUPS; port++)
      marks[port] = request_lines[port].size();
    push(0, strided_descriptor(1'b0, address + 60, 2, others + 1, rounds, 1, 1, 4, 0, 0, 0));
    wait_quiet();
    wanted = line_still_open(others) ? 1 : rounds;
    found = line_reads(line, marks, first, second);
    $display("idleclose: line %07h hit again after %0d cycles without a hit, %0d rounds: %0d reads (model %0d)", line,
             others, rounds, found, wanted);
    if (found != wanted)
      fail($sformatf("idleclose: line %07h was read %0d times in %0d rounds with %0d cycles between its hits, the model gives %0d",
                     line, found, rounds, others, wanted));
    else if (found > 1 && second - first != others + 1)
      fail($sformatf("idleclose: line %07h was read again %0d cycles after its first read, not %0d", line,
                     second - first, others + 1));
  endtask

  // Lane 2 opens line X, lane 3 stores to X and shows stores done, and lane 2 loads X again.
  // With busy set, lane 2 hits line B all the while, from its first load of X through the
  // barrier. The load returns the stored bytes once X has gone the model's count of cycles
  // without a hit, and the stale bytes before.
  task automatic stale_after_barrier(bit [31:0] address, bit [31:0] busy_address, int busy);
    memory_image stale;
    descriptor_t walk;
    line_data_t  old_line;
    line_data_t  new_line;
    line_data_t  seen;
    longint      idle;
    int          kept;
    beat_t       beat;
    bit          accepted;
    string       got;
    string       wanted;

    push(2, unit_descriptor(1'b0, address, 1));
    wait_streams();
    stale = new();
    stale.copy_from(reference);
    if (busy > 0) begin
      walk = strided_descriptor(1'b0, busy_address, 2, busy, 1, 1, 1, 4, 0, 0, 0);
      walk.wrap_log2 = 5'd6;
      push(2, walk);
    end
    push(3, unit_descriptor(1'b1, address, 1));
    wait_for_stores(3);
    wait_stores_done(3);
    if (busy > 0 && expected_loads[2].size() < 16)
      fail($sformatf("idleclose: lane 2 ended its walk of line %07h before the barrier, so the case is void",
                     line_of(busy_address)));

    // the lower bound of X's idle cycles is the time since the lane's last load transfer,
    // or the walk, which takes at least a cycle an element
    idle = busy > 0 ? busy : cycle - load_cycles[2][load_cycles[2].size() - 1];
    kept = delivered_loads[2].size();
    push_as(2, unit_descriptor(1'b0, address, 1), reference, accepted);
    if (!accepted)
      fail("idleclose: PUSH to lane 2 was refused");
    beat = expected_loads[2][expected_loads[2].size() - 1];
    beat.kept = 1'b1;
    expected_loads[2][expected_loads[2].size() - 1] = beat;
    wait_streams();

    old_line = stale.read_line(line_of(address));
    new_line = reference.read_line(line_of(address));
    seen = delivered_loads[2].size() > kept ? delivered_loads[2][kept] : '0;
    if (seen == new_line)
      got = "the stored bytes";
    else if (seen == old_line)
      got = "the stale bytes";
    else
      got = "other bytes";
    wanted = line_still_open(int'(idle)) ? string'("the stale bytes") : string'("the stored bytes");
    if (busy > 0)
      $display("idleclose: lane 2 loaded line %07h at least %0d cycles after its last hit, hitting line %07h meanwhile, and got %s (model %s)",
               line_of(address), idle, line_of(busy_address), got, wanted);
    else
      $display("idleclose: lane 2 loaded line %07h at least %0d cycles after its last hit, and got %s (model %s)",
               line_of(address), idle, got, wanted);
    if (got != wanted)
      fail($sformatf("idleclose: lane 2 loaded line %07h at least %0d cycles after its last hit and got %s, the model gives %s",
                     line_of(address), idle, got, wanted));
  endtask

  task automatic test_idleclose();
    // a line hit again within 16 cycles stays open, at 16 it has closed, and hits keep it open
    idle_walk(region(0, 1), IDLE_CLOSE_CYCLES - 1, 2);
    // At 16, Y opens in the next table position each round and pushes out its neighbour in the
    // fifth, so six rounds close Y in each of the four positions from any start position.
    idle_walk(region(0, 1) + 32'h1000, IDLE_CLOSE_CYCLES, 6);
    idle_walk(region(0, 1) + 32'h2000, IDLE_CLOSE_CYCLES / 2, 8);

    // the barrier of the integration notes, with the lane idle and with it hitting another line
    stale_after_barrier(region(2, 2), 32'h0, 0);
    stale_after_barrier(region(2, 2) + 32'h1000, region(2, 3), 2000);
    wait_quiet();
  endtask

  // RUN
  string test_name;
  int    seed;
  real   watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_us = 40.0;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    start_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload":     test_workload();
      "strided":      test_strided();
      "stores":       test_stores();
      "backpressure": test_backpressure();
      "credits":      test_credits();
      "unaligned":    test_unaligned();
      "corereset":    test_corereset();
      "fabricreset":  test_fabricreset();
      "ahberrors":    test_ahberrors();
      "latency":      test_latency();
      "ordering":     test_ordering();
      "random":       test_random();
      "storesahead":  test_storesahead();
      "writedrain":   test_writedrain();
      "scarceread":   test_scarceread();
      "releasedread": test_releasedread();
      "storebusy":    test_storebusy();
      "pushreset":    test_pushreset();
      "shortreset":   test_shortreset();
      "resetpairs":   test_resetpairs();
      "xorgroups":    test_xorgroups();
      "idleclose":    test_idleclose();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("cycles %0d, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
