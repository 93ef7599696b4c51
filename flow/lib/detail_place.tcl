source flow/lib/common.tcl
load_stage 3_2_repair
set_dont_use $dont_use_cells

# Repair buffers on wires that cross the memories start out over them, up to
# 35 um from the nearest row, so legalisation may move a cell that far.
set displacement {1000 100}
detailed_placement -max_displacement $displacement
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
# Both corners are loaded, so every repair is judged at SS and checked at FF.
# A level whose misses are far beyond repair skips it, because repair_timing
# then runs for hours without converging.
if {$repair_setup} {
  set repair_limits {}
  if {[info exists repair_setup_iterations]} {
    lappend repair_limits -max_iterations $repair_setup_iterations
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose {*}$repair_limits
}
detailed_placement -max_displacement $displacement
check_placement -verbose

report_stage 3_place
save_stage 3_place

