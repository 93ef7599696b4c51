// Scratchpad bank-group port for the project's own checks: in order, fixed latency, whole lines.
module check_scratchpad_port #(
  parameter int LATENCY = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req_valid,
  input  wire         req_write,
  input  wire [25:0]  req_addr,
  input  wire [7:0]   req_tag,
  output reg          req_credit,
  output reg          rsp_valid,
  input  wire         rsp_ready,
  output reg  [7:0]   rsp_tag,
  output reg  [511:0] rsp_data
);

  localparam int DEPTH = 64;

  // REQUEST QUEUE
  reg [7:0]  queue_tag   [0:DEPTH-1];
  reg [25:0] queue_line  [0:DEPTH-1];
  reg        queue_write [0:DEPTH-1];
  longint    queue_due   [0:DEPTH-1];
  int        queue_head = 0;
  int        queue_count = 0;

  // EXECUTED READS
  reg [7:0]  done_tag  [0:DEPTH-1];
  reg [25:0] done_line [0:DEPTH-1];
  int        done_head = 0;
  int        done_count = 0;

  longint cycle = 0;
  bit     presenting = 1'b0;
  int     reads = 0;
  int     writes = 0;
  int     returns = 0;
  int     unknown_requests = 0;
  int     overflows = 0;

  // Word w of line a holds {a, w}, so a beat names the line it came from.
  function automatic [511:0] line_data(input [25:0] line);
    for (int word = 0; word < 8; word++)
      line_data[64*word +: 64] = {6'd0, line, 32'(word)};
  endfunction

  initial begin
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
  end

  // Outputs of the block are read at the rising edge before it updates them.
  always @(posedge clk) begin
    int slot;

    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      queue_count = 0;
      done_count = 0;
      presenting = 1'b0;
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;
    end else begin

      // RETURN TRANSFER
      if (presenting && rsp_ready === 1'b1) begin
        presenting = 1'b0;
        returns++;
      end

      // REQUEST
      if (req_valid === 1'b1) begin
        if (queue_count == DEPTH) begin
          overflows++;
        end else begin
          slot = (queue_head + queue_count) % DEPTH;
          queue_tag[slot] = req_tag;
          queue_line[slot] = req_addr;
          queue_write[slot] = req_write;
          queue_due[slot] = cycle + LATENCY;
          queue_count++;
        end
        if (req_write === 1'b1)
          writes++;
        else
          reads++;
      end else if (req_valid !== 1'b0) begin
        unknown_requests++;
      end

      // EXECUTE IN ORDER, ONE CREDIT EACH
      req_credit <= 1'b0;
      if (queue_count > 0 && queue_due[queue_head] <= cycle) begin
        if (!queue_write[queue_head]) begin
          slot = (done_head + done_count) % DEPTH;
          done_tag[slot] = queue_tag[queue_head];
          done_line[slot] = queue_line[queue_head];
          done_count++;
        end
        queue_head = (queue_head + 1) % DEPTH;
        queue_count--;
        req_credit <= 1'b1;
      end

      // PRESENT A RETURN
      if (!presenting && done_count > 0) begin
        presenting = 1'b1;
        rsp_valid <= 1'b1;
        rsp_tag <= done_tag[done_head];
        rsp_data <= line_data(done_line[done_head]);
        done_head = (done_head + 1) % DEPTH;
        done_count--;
      end else if (!presenting) begin
        rsp_valid <= 1'b0;
        rsp_tag <= '0;
        rsp_data <= '0;
      end

    end
  end

endmodule
