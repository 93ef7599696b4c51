// Request and response crossing between the fabric and core clocks.
module top_cdc (
  input  wire         scan_en,

  // FABRIC SIDE
  input  wire         hclk,
  input  wire         hrst_n,         // hclk half, clear while the clk half is stopped
  input  wire         hrun,           // released by the fabric side
  input  wire         start,
  input  wire [2:0]   start_op,
  input  wire [1:0]   start_lane,
  input  wire [31:0]  start_word,
  input  wire [223:0] stage_words,    // held by the slave while busy
  output wire         ready,
  output wire         busy,
  output reg          done,           // one cycle
  output reg          done_error,
  output reg  [31:0]  done_rdata,

  // CORE SIDE
  input  wire         clk,
  input  wire         crst_n,         // clk half, clear on either reset
  output reg          cmd_valid,
  output reg  [2:0]   cmd_op,
  output reg  [1:0]   cmd_lane,
  output reg  [255:0] cmd_data,
  input  wire         rsp_valid,
  input  wire         rsp_error,
  input  wire [31:0]  rsp_rdata
);

  // FABRIC HALF
  reg         request;
  reg         pending;
  reg  [2:0]  op_hold;
  reg  [1:0]  lane_hold;
  reg  [31:0] word_hold;
  wire        answer_seen;
  reg         answer;
  reg         answer_error;
  reg  [31:0] answer_rdata;

  assign ready = hrun & hrst_n & ~pending;
  assign busy = pending;

  agu_sync #(.RESET_VALUE(1'b0)) u_answer_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (answer),
    .q     (answer_seen)
  );

  wire launch = start & ready;
  wire finish = pending & (answer_seen == request);

  always @(posedge hclk) begin
    if (!hrst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      op_hold <= 3'd0;
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (launch) begin
        request <= ~request;
        pending <= 1'b1;
        op_hold <= start_op;
      end else if (finish) begin
        pending <= 1'b0;
        done <= 1'b1;
        done_error <= answer_error;
      end
    end
  end

  // Held payload, no reset
  always @(posedge hclk) begin
    if (launch) begin
      lane_hold <= start_lane;
      word_hold <= start_word;
    end
    if (finish)
      done_rdata <= answer_rdata;
  end

  // CORE HALF
  wire request_seen;
  reg  working;
  wire take = (request_seen != answer) & ~working;
  wire capture_clock;

  agu_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (crst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The payload is stable in hclk flops while the request is out and this half runs
  agu_clock_gate u_capture_gate (
    .clk     (clk),
    .rst_n   (crst_n),
    .en      (take),
    .test_en (scan_en),
    .gclk    (capture_clock)
  );

  always @(posedge capture_clock) begin
    if (!crst_n)
      cmd_op <= 3'd0;
    else
      cmd_op <= op_hold;
  end

  always @(posedge capture_clock) begin
    cmd_lane <= lane_hold;
    cmd_data <= {word_hold, stage_words};
  end

  wire reply = rsp_valid & working;

  always @(posedge clk) begin
    if (!crst_n) begin
      working <= 1'b0;
      cmd_valid <= 1'b0;
      answer <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (take)
        working <= 1'b1;
      else if (reply) begin
        working <= 1'b0;
        answer <= ~answer;
        answer_error <= rsp_error;
      end
    end
  end

  always @(posedge clk) begin
    if (reply)
      answer_rdata <= rsp_rdata;
  end

endmodule
