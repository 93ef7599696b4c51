include = "signoff/agu_top.limits.toml"
design = "designs/agu_top_eco.json"

# The top's own RTL is the same in both revisions, so its synthesized netlist
# is the base revision's. The partitions are the ECO revision's views.
[files]
synth = "build/agu_top/1_synth.v"
odb = "build/eco/agu_top/6_final.odb"
gds = "build/eco/agu_top/6_final.gds"

# ECO
# The top takes no functional change. Only repair of the top's own cells may
# follow the partitions' new views, so its logic, placement and tree stay.
[frozen]
start = "build/agu_top/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agu_top.sdc"]

# PORTS OUTSIDE THE LOCKED BUDGETS
# Scan ports have no functional budget. In func they keep the share of the
# period that they have in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "agu_lane"
lef = "build/eco/views/agu_lane/agu_lane.lef"
gds = "build/eco/agu_lane/6_final.gds"
lib = { slow = "build/eco/views/agu_lane/agu_lane_SS.lib", typical = "build/eco/views/agu_lane/agu_lane_TT.lib", fast = "build/eco/views/agu_lane/agu_lane_FF.lib" }
report = "build/signoff/agu_lane_eco/report.json"

[[macro]]
name = "agu_merge"
lef = "build/eco/views/agu_merge/agu_merge.lef"
gds = "build/eco/agu_merge/6_final.gds"
lib = { slow = "build/eco/views/agu_merge/agu_merge_SS.lib", typical = "build/eco/views/agu_merge/agu_merge_TT.lib", fast = "build/eco/views/agu_merge/agu_merge_FF.lib" }
report = "build/signoff/agu_merge_eco/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through two asynchronous-reset flops in top_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift every flop behind the synchronizers takes its scan input, and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.answer"]
gated_by = ["u_reset.cdc_rst_c_n", "u_reset.cdc_rst_h_n"]
reason = "request and answer toggles of the register crossing, each into a two-stage agu_sync that the crossing's own reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset_long", "u_reset.cdc_run_h", "u_reset.run_echo_c", "u_reset.cdc_rst_c_n"]
reason = "levels of the crossing's reset handshake, each held until the other side has answered it: the core reset into hclk, the fabric side's run level into clk, its echo back into hclk and the clk half's reset into hclk, each into a two-stage agu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.op_hold", "u_cdc.lane_hold", "u_cdc.word_hold", "u_ahb.stage*"]
reason = "command words, the staged descriptor words and their lane selects change only at the request's launch or while no request is out, and a request ends only with its answer or with the clear of the hclk half, which comes once the core half has stopped, so a fabric reset waits to clear them until the core half can no longer load them; the core half loads them through a clock gate opened by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_error", "u_cdc.answer_rdata"]
reason = "loaded with the answer toggle and held until the next command; the fabric half reads them only once the synchronized toggle shows the answer"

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
