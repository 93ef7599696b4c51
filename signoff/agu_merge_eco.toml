include = "signoff/agu_merge.limits.toml"
design = "designs/agu_merge_eco.json"

# The RTL is the patched copy from make eco-rtl, and the layout is the base
# revision's routed merge partition with the ECO script applied.
[files]
synth = "build/eco/agu_merge/1_synth.v"
odb = "build/eco/agu_merge/6_final.odb"
gds = "build/eco/agu_merge/6_final.gds"

# ECO
# The XOR bank select adds gates and no flop, so the clock tree keeps every
# cell, place and sink.
[frozen]
start = "build/agu_merge/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agu_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_merge.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in doc/timing.rst. The first entry that
# matches a port binds.
[[timing.port]]
name = "sp*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched during placement; the RTL declares the scan ports and ties scan_out low"

# DIRECTED RUNS
# The design's bench holds twelve runs, so the directed runs and the two ECO
# runs of the same testbench stand here.
[[extra_bench]]
top = "agu_top_tb"
defines = ["AGU_ECO"]
files = [
  "build/eco/rtl/agu_sync.v",
  "build/eco/rtl/lane_addrgen.v",
  "build/eco/rtl/lane_coalesce.v",
  "build/eco/rtl/lane_desc.v",
  "build/eco/rtl/lane_element_queue.v",
  "build/eco/rtl/lane_load_rotate.v",
  "build/eco/rtl/lane_req.v",
  "build/eco/rtl/lane_staging.v",
  "build/eco/rtl/lane_store_rotate.v",
  "build/eco/rtl/agu_lane.v",
  "build/eco/rtl/top_ahb.v",
  "build/eco/rtl/top_cdc.v",
  "build/eco/rtl/top_descq.v",
  "build/eco/rtl/top_reset.v",
  "build/eco/rtl/top_xbar.v",
  "build/eco/rtl/agu_top.v",
  "model/agu_ref_pkg.sv",
  "tb/agu_tb_pkg.sv",
  "tb/agu_sp_port.sv",
  "tb/agu_te_lane.sv",
  "tb/agu_top_tb.sv"
]
plusargs = ["+test=storesahead", "+test=writedrain", "+test=storebusy", "+test=pushreset", "+test=shortreset",
            "+test=resetpairs", "+test=scarceread", "+test=releasedread", "+test=xorgroups", "+test=idleclose"]

[power]
workload = "test=workload"
