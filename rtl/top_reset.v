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
  // The copy sent to hclk stays high for at least three cycles, so hclk sees
  // a core reset of any width, and until the clk side has seen cdc_run_h low.
  reg  core_reset_long;
  reg  core_rst_q_n;
  reg  run_echo_c;
  wire cdc_run_c;

  always @(posedge clk) begin
    core_rst_q_n <= core_rst_n;
    core_reset_long <= ~core_rst_n | ~core_rst_q_n | (core_reset_long & cdc_run_c);
  end

  agu_sync #(.RESET_VALUE(1'b0)) u_core_to_hclk (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_long),
    .q     (core_in_reset_h)
  );

  // CROSSING RESETS
  // cdc_run_h and its echo from the clk side form a four-phase handshake.
  // cdc_run_h falls only once the echo has answered its last rise, and rises
  // only once the echo has answered its fall and the hclk half has been
  // cleared after that answer. So every level of the echo belongs to the
  // current round, and a clk half stopped for an earlier reset never counts.
  // A fabric reset forces the echo high, so cdc_run_h falls at once. The high
  // level that it cuts short still reaches the clk side, since it lasts a
  // whole hclk period.
  reg  fabric_cleared;
  wire core_half_run_h;
  wire run_echo_h;
  wire stop_h = ~fabric_rst_n | core_in_reset_h;

  // No reset, so that a reset of either domain never shows the clk half stopped when it is not
  agu_sync #(.RESET_VALUE(1'b0)) u_core_half_to_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cdc_rst_c_n),
    .q     (core_half_run_h)
  );

  agu_sync #(.RESET_VALUE(1'b1)) u_echo_to_hclk (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (run_echo_c),
    .q     (run_echo_h)
  );

  always @(posedge hclk) begin
    cdc_rst_h_n <= core_half_run_h & run_echo_h;
    fabric_cleared <= fabric_rst_n & ~cdc_run_h & (fabric_cleared | (~run_echo_h & ~cdc_rst_h_n));
    cdc_run_h <= (cdc_run_h & ~(stop_h & run_echo_h)) | (~cdc_run_h & fabric_cleared & ~stop_h);
  end

  // No reset, so that the echo follows every level of cdc_run_h
  agu_sync #(.RESET_VALUE(1'b0)) u_fabric_to_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cdc_run_h),
    .q     (cdc_run_c)
  );

  always @(posedge clk) begin
    run_echo_c <= cdc_run_c;
    cdc_rst_c_n <= core_rst_n & ~core_reset_long & cdc_run_c;
  end

endmodule
