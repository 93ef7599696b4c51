include = "signoff/agu_lane.limits.toml"
name = "agu_lane-$rev"
design = "designs/agu_lane.json"

[vars]
rev = "base"
# the ECO revision has its own configuration, signoff/agu_lane_eco.toml
build = "build"

[files]
synth = "$build/agu_lane/1_synth.v"
odb = "$build/agu_lane/6_final.odb"
gds = "$build/agu_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_lane.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in doc/timing.rst. The first entry that
# matches a port binds.
[[timing.port]]
name = "te_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
model = ["rtl/macros/fakeram7_64x256.v"]

# The lane is tested inside the top's bench, which also needs the merge
# partition's register file model.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched during placement; the RTL declares the scan ports and ties scan_out low"

# DIRECTED RUNS
# The design's bench holds twelve runs, so the directed runs of the same
# testbench stand here.
[[extra_bench]]
top = "agu_top_tb"
files = [
  "rtl/agu_sync.v",
  "rtl/agu_regfile_64x64.v",
  "rtl/merge_arb.v",
  "rtl/merge_bank_select.v",
  "rtl/merge_check.v",
  "rtl/merge_encode.v",
  "rtl/merge_first.v",
  "rtl/merge_in.v",
  "rtl/merge_lines.v",
  "rtl/merge_pending.v",
  "rtl/agu_merge.v",
  "rtl/top_ahb.v",
  "rtl/top_cdc.v",
  "rtl/top_descq.v",
  "rtl/top_reset.v",
  "rtl/top_xbar.v",
  "rtl/agu_top.v",
  "model/agu_ref_pkg.sv",
  "tb/agu_tb_pkg.sv",
  "tb/agu_sp_port.sv",
  "tb/agu_te_lane.sv",
  "tb/agu_top_tb.sv"
]
plusargs = ["+test=storesahead", "+test=writedrain", "+test=storebusy", "+test=pushreset", "+test=shortreset",
            "+test=resetpairs", "+test=scarceread", "+test=releasedread"]

[power]
workload = "test=workload"
