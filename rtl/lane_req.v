// Request register towards the merge partition.
module lane_req (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  output wire         free,
  input  wire         load,
  input  wire         write,
  input  wire [25:0]  line,
  input  wire [5:0]   slot,
  input  wire [511:0] data,
  input  wire [63:0]  mask,

  output reg          req_valid,
  input  wire         req_ready,
  output reg          req_write,
  output reg  [25:0]  req_addr,
  output reg  [5:0]   req_slot,
  output reg  [511:0] req_data,
  output reg  [63:0]  req_mask
);

  assign free = ~req_valid | req_ready;

  wire data_clk;

  agu_clock_gate u_gate_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= 26'd0;
      req_slot  <= 6'd0;
      req_data  <= 512'd0;
      req_mask  <= 64'd0;
    end else begin
      req_write <= write;
      req_addr  <= line;
      req_slot  <= slot;
      req_data  <= write ? data : 512'd0;
      req_mask  <= mask;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= load | (req_valid & ~req_ready);
  end

endmodule
