yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# LIBRARIES
# Cells and memories are read as boxes so that the RTL can instance them.
set liberty [concat [kit_liberty SS] $macro_liberty]
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy]
dict for {name value} $parameters {
  lappend slang_args -G $name=$value
}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# REGISTER COPIES
# A flop that drives a wire marked keep is split into single bits and kept.
# Without this opt_merge and wreduce fold copies of one register into a
# single flop, even with keep on the wire.
simplemap a:keep {%ci1:+[Q]} t:\$dff %i
setattr -set keep 1 a:keep {%ci1:+[Q]} t:\$_DFF_P_ %i

# UNITS KEPT AS MODULES
foreach pattern $unit_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# GENERIC SYNTHESIS
# ABC runs once, at the end, with the delay target and every threshold flavour.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $extra_map
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so that equivalence can pair
# registers by name.
splitnets
yosys rename -wire t:\$_*DFF*

# FLOP MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_liberty [lsearch -inline [kit_liberty SS] *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set liberty_args {}
foreach file [kit_liberty SS] {
  lappend liberty_args -liberty $file
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
tee -o $out_dir/synth_check.txt check
check -assert -mapped

# Hardened partitions are instanced with their defaults, and the layout
# tools read no parameters on an instance.
if {[info exists blackbox_parameters]} {
  foreach module $blackbox_modules {
    foreach parameter $blackbox_parameters {
      setparam -unset $parameter t:$module
    }
  }
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp

# CELL COUNT
setattr -mod -unset keep_hierarchy
flatten
delete t:\$scopeinfo
foreach file $macro_liberty {
  lappend liberty_args -liberty $file
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args

set handle [open $out_dir/synth_stat.txt]
set cells 0
set area 0.0
set flops 0
set macros 0
set flavour_count [dict create L 0 R 0 SL 0]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.eE+]+)\s+(\S+)$} $line -> count cell_area cell] || $cell eq "cells"} {
    continue
  }
  incr cells $count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    dict incr flavour_count $flavour $count
    set area [expr {$area + $cell_area}]
  } else {
    incr macros $count
  }
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
}
close $handle

set handle [open $out_dir/synth_cells.txt w]
puts $handle [format "%-24s %s" level $level]
foreach {name value} [list cells [expr {$cells - $macros}] macros $macros flops $flops \
    cell_area_um2 [format %.1f $area] \
    lvt [dict get $flavour_count L] rvt [dict get $flavour_count R] slvt [dict get $flavour_count SL] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $flavour_count SL] / max(1, $cells - $macros)}]]] {
  puts $handle [format "%-24s %s" $name $value]
}
close $handle
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
