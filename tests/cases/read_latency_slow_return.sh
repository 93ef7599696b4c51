#!/usr/bin/env bash
# The crossbar with extra registers on its lane outputs, which lengthen the
# return path by that many cycles. scripts/read_latency.sh must reject a
# return path longer than 7 cycles.
# Usage: tests/cases/read_latency_slow_return.sh DIR STAGES
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/latency_bad}
stages=${2:-2}
source=rtl/top_xbar.v
mkdir -p "$out"
sed 's/^module top_xbar (/module top_xbar_inner (/' "$source" > "$out/top_xbar.v"

# Stop if the RTL no longer declares the module on one such line, rather than test an unchanged copy.
if [ "$(grep -c '^module top_xbar_inner ($' "$out/top_xbar.v")" -ne 1 ]; then
  echo "read_latency_slow_return: expected one 'module top_xbar (' line in $source"
  exit 1
fi

cat >> "$out/top_xbar.v" <<VERILOG

module top_xbar (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [3:0]     port_valid,
  output wire [3:0]     port_ready,
  input  wire [31:0]    port_tag,
  input  wire [2047:0]  port_data,
  output reg  [3:0]     lane_valid,
  output wire [23:0]    lane_slot,
  output wire [2047:0]  lane_data
);

  localparam integer STAGES = $stages;

  wire [3:0]    inner_valid;
  wire [23:0]   inner_slot;
  wire [2047:0] inner_data;

  top_xbar_inner u_inner (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_valid (port_valid),
    .port_ready (port_ready),
    .port_tag   (port_tag),
    .port_data  (port_data),
    .lane_valid (inner_valid),
    .lane_slot  (inner_slot),
    .lane_data  (inner_data)
  );

  reg [3:0]    valid_stage [0:STAGES-1];
  reg [2071:0] payload_stage [0:STAGES-1];
  integer      stage;

  always @(posedge clk) begin
    for (stage = STAGES - 1; stage > 0; stage = stage - 1) begin
      valid_stage[stage] <= rst_n ? valid_stage[stage - 1] : 4'd0;
      payload_stage[stage] <= payload_stage[stage - 1];
    end
    valid_stage[0] <= rst_n ? inner_valid : 4'd0;
    payload_stage[0] <= {inner_slot, inner_data};
  end

  always @(*)
    lane_valid = valid_stage[STAGES - 1];

  assign lane_slot = payload_stage[STAGES - 1][2071:2048];
  assign lane_data = payload_stage[STAGES - 1][2047:0];

endmodule
VERILOG
echo "read_latency_slow_return: $out/top_xbar.v lengthens the return path by $stages cycles"
