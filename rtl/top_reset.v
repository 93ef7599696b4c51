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
  // A core reset can be as short as two clk cycles, which hclk may miss.
  // The copy sent to hclk is stretched by six cycles so that it spans more than two hclk periods.
  reg [2:0] stretch_count;
  reg       core_reset_long;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      stretch_count <= 3'd6;
      core_reset_long <= 1'b1;
    end else begin
      if (stretch_count != 3'd0)
        stretch_count <= stretch_count - 3'd1;
      core_reset_long <= (stretch_count != 3'd0);
    end
  end

  agu_sync #(.RESET_VALUE(1'b0)) u_core_to_hclk (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_long),
    .q     (core_in_reset_h)
  );

  // CROSSING RESETS
  // The hclk half clears on either reset. The clk half also stays clear
  // while the hclk half is held, so a request toggled before a reset is never replayed.
  wire fabric_half_run_c;

  always @(posedge hclk) begin
    cdc_rst_h_n <= fabric_rst_n & ~core_in_reset_h;
  end

  agu_sync #(.RESET_VALUE(1'b0)) u_fabric_to_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cdc_rst_h_n),
    .q     (fabric_half_run_c)
  );

  always @(posedge clk) begin
    cdc_rst_c_n <= core_rst_n & fabric_half_run_c;
  end

endmodule
