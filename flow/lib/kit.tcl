# Library views of the ASAP7 kit, read by both Yosys and OpenROAD.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# THRESHOLD FLAVOURS
# The first flavour gives the flops, ties and clock buffers.
set vt_flavours {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

# LIBERTY BY CORNER
proc kit_liberty {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [lsort -unique [lsearch -all -inline -not $files *_250407.*]]
}

# The memories have a typical view only. The same file serves every corner,
# and the SDC derates these instances.
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set macro_liberty {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_liberty $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

# PHYSICAL VIEWS
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops have no asynchronous reset.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set tie_high [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_suffix L]
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
