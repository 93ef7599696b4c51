// Reset synchronizers and the reset copies of both clock domains.
module top_reset (
  input  wire       clk,
  input  wire       hclk,
  input  wire       rst_n,            // pin, asynchronous assertion
  input  wire       hresetn,          // pin, asynchronous assertion

  (* keep *) output reg        core_rst_n,  // top's own core logic
  (* keep *) output reg  [3:0] lane_rst_n,
  (* keep *) output reg        merge_rst_n,
  output wire       fabric_rst_n,
  output wire       core_in_reset_h,  // core reset as seen in hclk
  output reg        cdc_rst_h_n,      // hclk half of the crossing
  output reg        cdc_run_h,        // hclk half may start a request
  output reg        cdc_rst_c_n       // clk half of the crossing
);

  // CORE RESET SYNCHRONIZER
  reg core_meta_n;
  reg core_sync_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_meta_n <= 1'b0;
      core_sync_n <= 1'b0;
    end else begin
      core_meta_n <= 1'b1;
      core_sync_n <= core_meta_n;
    end
  end

  // FABRIC RESET SYNCHRONIZER
  reg fabric_meta_n;
  reg fabric_sync_n;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_meta_n <= 1'b0;
      fabric_sync_n <= 1'b0;
    end else begin
      fabric_meta_n <= 1'b1;
      fabric_sync_n <= fabric_meta_n;
    end
  end

  assign fabric_rst_n = fabric_sync_n;

  // PARTITION COPIES
  // Every partition has a copy of its own, placed beside its rst_n pin. The
  // copies are marked keep so that synthesis does not merge them.
  always @(posedge clk) begin
    core_rst_n <= core_sync_n;
    lane_rst_n <= {4{core_sync_n}};
    merge_rst_n <= core_sync_n;
  end

  // CORE RESET TOWARD HCLK
  // The copy sent to hclk stays high after the core reset until the fabric
  // side has answered by stopping the crossing, so hclk sees a reset of any
  // width.
  reg  core_reset_long;
  wire cdc_run_c;

  always @(posedge clk) begin
    core_reset_long <= ~core_rst_n | (core_reset_long & cdc_run_c);
  end

  agu_sync #(.RESET_VALUE(1'b0)) u_core_to_hclk (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_long),
    .q     (core_in_reset_h)
  );

  // CROSSING RESETS
  // Either reset first stops the clk half, and the hclk half is cleared only
  // while it sees the clk half stopped. The clk half restarts only once
  // cdc_run_h has fallen and risen again around that clear, so a request
  // toggled before a reset of any width is never taken after it.
  reg  fabric_cleared;
  wire core_half_run_h;

  // No reset, so that a reset of either domain never shows the clk half stopped when it is not
  agu_sync #(.RESET_VALUE(1'b0)) u_core_half_to_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cdc_rst_c_n),
    .q     (core_half_run_h)
  );

  always @(posedge hclk) begin
    cdc_rst_h_n <= core_half_run_h;
    fabric_cleared <= ~cdc_run_h & (fabric_cleared | ~cdc_rst_h_n);
    cdc_run_h <= fabric_rst_n & ~core_in_reset_h & (cdc_run_h | fabric_cleared);
  end

  // Cleared to 1, so that the core reset is answered only by a cdc_run_h sampled after it
  agu_sync #(.RESET_VALUE(1'b1)) u_fabric_to_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cdc_run_h),
    .q     (cdc_run_c)
  );

  always @(posedge clk) begin
    cdc_rst_c_n <= core_rst_n & ~core_reset_long & cdc_run_c;
  end

endmodule
