module agu_sp_port #(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [25:0]  req_addr,
  input  logic [7:0]   req_tag,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_mask,
  output logic         req_credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_data
);

  import agu_ref_pkg::*;
  import agu_tb_pkg::*;

  typedef struct {
    bit            write;
    line_address_t line;
    bit [7:0]      tag;
    line_data_t    data;
    bit [63:0]     mask;
    longint        due;
  } request_t;

  typedef struct {
    bit [7:0]      tag;
    line_data_t    data;
  } response_t;

  request_t  queue [$];          // accepted, executed in order
  response_t executed [$];       // read data waiting to be returned
  int        outstanding;        // requests that hold one of the block's credits
  longint    last_due;
  longint    last_credit;
  bit        presenting;
  int        after_fall;         // rising clk edges since rst_n fell, saturating

  initial begin
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    outstanding = 0;
    last_due = 0;
    last_credit = 0;
    presenting = 1'b0;
    after_fall = 0;
  end

  always @(negedge rst_n)
    after_fall <= 0;

  always @(posedge clk)
    if (after_fall < RESET_LAG_EDGES)
      after_fall <= after_fall + 1;

  // A request at the first edges after a fall is dropped like one made before the reset
  always @(posedge clk or negedge rst_n) begin
    request_t  request;
    response_t response;
    bit        credit;
    int        latency;
    int        pick;
    bit        spaced;

    if (!rst_n || after_fall < RESET_LAG_EDGES) begin

      // RESET DROPS EVERYTHING IN FLIGHT
      foreach (queue[i])
        if (!queue[i].write)
          tag_outstanding[queue[i].tag] = 1'b0;
      foreach (executed[i])
        tag_outstanding[executed[i].tag] = 1'b0;
      if (presenting)
        tag_outstanding[rsp_tag] = 1'b0;
      queue.delete();
      executed.delete();
      outstanding = 0;
      last_due = 0;
      last_credit = 0;
      presenting = 1'b0;
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;

    end else begin

      // RETURN TRANSFER
      if (rsp_valid && rsp_ready) begin
        if (!tag_outstanding[rsp_tag])
          fail($sformatf("port %0d returned tag %02h with no outstanding read", GROUP, rsp_tag));
        tag_outstanding[rsp_tag] = 1'b0;
        returns.push_back('{cycle: cycle, group: GROUP, tag: rsp_tag, line: tag_line[rsp_tag]});
        presenting = 1'b0;
      end

      // REQUEST
      if (req_valid) begin
        if (outstanding >= PORT_CREDITS)
          fail($sformatf("port %0d request with no credit left", GROUP));
        if (bank_group(req_addr) != GROUP)
          fail($sformatf("port %0d got line %07h of bank group %0d", GROUP, req_addr, bank_group(req_addr)));
        if (req_write && req_tag[7:6] != 2'd0)
          fail($sformatf("port %0d write tag %02h has lane bits set", GROUP, req_tag));
        if (!req_write && req_data != '0)
          fail($sformatf("port %0d read of line %07h carries nonzero data", GROUP, req_addr));
        if (!req_write) begin
          if (tag_outstanding[req_tag])
            fail($sformatf("port %0d read tag %02h reused while line %07h is outstanding",
                           GROUP, req_tag, tag_line[req_tag]));
          tag_outstanding[req_tag] = 1'b1;
          tag_line[req_tag] = req_addr;
        end
        outstanding++;
        latency = port_latency_min[GROUP];
        if (port_latency_max[GROUP] > latency)
          latency = $urandom_range(port_latency_max[GROUP], latency);
        request.write = req_write;
        request.line = req_addr;
        request.tag = req_tag;
        request.data = req_data;
        request.mask = req_mask;
        request.due = cycle + latency;
        if (request.due <= last_due)
          request.due = last_due + 1;
        last_due = request.due;
        queue.push_back(request);
      end

      // EXECUTE IN ORDER
      credit = 1'b0;
      spaced = port_credit_spacing[GROUP] == 0 || cycle >= last_credit + port_credit_spacing[GROUP];
      if (spaced && (!port_stalled[GROUP] || port_release[GROUP] > 0) && queue.size() > 0 && queue[0].due <= cycle) begin
        if (port_stalled[GROUP])
          port_release[GROUP]--;
        request = queue.pop_front();
        if (request.write)
          scratchpad.write_line(request.line, request.data, request.mask);
        else begin
          response.tag = request.tag;
          response.data = scratchpad.read_line(request.line);
          executed.push_back(response);
        end
        outstanding--;
        credit = 1'b1;
      end else if (spaced && port_extra_credit[GROUP]) begin
        port_extra_credit[GROUP] = 1'b0;
        credit = 1'b1;
      end
      if (credit)
        last_credit = cycle;
      req_credit <= credit;

      // PRESENT A RETURN
      // A presented return stays valid with its payload until the block takes it.
      if (!presenting && executed.size() > 0 &&
          (port_return_period[GROUP] == 0 || cycle % port_return_period[GROUP] == 0)) begin
        pick = 0;
        if (port_shuffle[GROUP])
          pick = $urandom_range(executed.size() - 1, 0);
        response = executed[pick];
        executed.delete(pick);
        presenting = 1'b1;
        rsp_valid <= 1'b1;
        rsp_tag <= response.tag;
        rsp_data <= response.data;
      end else if (!presenting) begin
        rsp_valid <= 1'b0;
        rsp_tag <= '0;
        rsp_data <= '0;
      end

    end
  end

endmodule
