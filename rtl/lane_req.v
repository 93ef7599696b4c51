// Request register and skid entry towards the merge partition.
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
  output wire         write_held,    // a partial write waits in either entry

  output reg          req_valid,
  input  wire         req_ready,
  output reg          req_write,
  output reg  [25:0]  req_addr,
  output reg  [5:0]   req_slot,
  output reg  [511:0] req_data,
  output reg  [63:0]  req_mask
);

  // SKID ENTRY
  // req_ready arrives late in the cycle, so it reaches only the two gate enables and
  // the valid flags. The coalescer sees the registered skid_valid alone.
  reg         skid_valid;
  reg         skid_write;
  reg [25:0]  skid_addr;
  reg [5:0]   skid_slot;
  reg [511:0] skid_data;
  reg [63:0]  skid_mask;

  assign free       = ~skid_valid;
  assign write_held = (req_valid & req_write) | (skid_valid & skid_write);

  wire output_free = ~req_valid | req_ready;
  wire skid_load   = load & ~output_free;
  wire output_load = output_free & (skid_valid | load);

  // Reads carry zero data
  wire [511:0] write_data = write ? data : 512'd0;

  wire skid_clk;
  wire output_clk;

  agu_clock_gate u_gate_skid (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  agu_clock_gate u_gate_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (output_load),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge skid_clk) begin
    skid_addr <= line;
    skid_slot <= slot;
    skid_data <= write_data;
    skid_mask <= mask;
  end

  always @(posedge output_clk) begin
    req_addr <= skid_valid ? skid_addr : line;
    req_slot <= skid_valid ? skid_slot : slot;
    req_data <= skid_valid ? skid_data : write_data;
    req_mask <= skid_valid ? skid_mask : mask;
  end

  // VALID FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      req_write  <= 1'b0;
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      req_valid <= skid_valid | load | ~output_free;
      if (output_load)
        req_write <= skid_valid ? skid_write : write;
      if (skid_valid)
        skid_valid <= ~output_free;
      else
        skid_valid <= skid_load;
      if (skid_load)
        skid_write <= write;
    end
  end

endmodule
