set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc snap_site {value} {
  global core_left site_width
  expr {$core_left + round(($value - $core_left) / $site_width) * $site_width}
}

# DATA MEMORIES
# One at each end of the strip, on the south edge, with their pins facing
# the centre: bytes 0 to 31 at the west end mirrored, bytes 32 to 63 at the
# east end. Each byte half's data pins lie between its memory and the
# centre, and the rows above the memories carry the lane links at the ends.
set memories [find_macros fakeram7_64x256]
if {[llength $memories] != 2} {
  utl::error FLW 11 "Expected two fakeram7_64x256 in $design, found [llength $memories]."
}
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set memory_y [expr {$core_bottom + $row_height}]

set low [lindex [lmap inst $memories {expr {[string match $low_memory [$inst getName]] ? $inst : [continue]}}] 0]
set high [lindex [lmap inst $memories {expr {[string match $high_memory [$inst getName]] ? $inst : [continue]}}] 0]
if {$low eq "" || $high eq ""} {
  utl::error FLW 13 "No data memory matches $low_memory or $high_memory."
}
set high_x [expr {$core_left + floor(($core_right - $memory_width - $core_left) / $site_width) * $site_width}]
place_macro -macro_name [$low getName] -location [list $core_left $memory_y] -orientation MY
place_macro -macro_name [$high getName] -location [list $high_x $memory_y] -orientation R0

# MASK REGISTER FILE
# East of the low data memory, with its pins facing the memory's pin edge
# across one shared channel.
set regfiles [find_macros fakeregfile_64x64]
if {[llength $regfiles] != 1} {
  utl::error FLW 12 "Expected one fakeregfile_64x64 in $design, found [llength $regfiles]."
}
set regfile [lindex $regfiles 0]
set low_east [expr {[[$low getBBox] xMax] / double($dbu)}]
set regfile_x [snap_site [expr {$low_east + $regfile_channel}]]
place_macro -macro_name [$regfile getName] -location [list $regfile_x $memory_y] -orientation R0

# SCAN FLOPS
# The scan swap builds every flop again, and a new instance belongs to no
# group, so the flops take their scan twins here, ahead of the fence and the
# lane bands. The floorplan stage's own swap then finds nothing left to do.
source flow/scan/swap.tcl

# CHECK FENCE
# The same-line compare, the pending tags and entries, the drain choice and
# the read slots stay together at the centre, next to all four lane links.
# The write pipe and the cells that drive the memories stay by the memory
# pins. The fence is cut into columns, because the placer keeps every cell
# outside the group out of its boxes, and the buffers that repair and the
# clock tree add later join no group. They land in the channels.
proc drives_macro {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock] || ![matches $name $fence_members] || [matches $name $fence_outside] || [drives_macro $inst]} {
    continue
  }
  lappend members $inst
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The rows between the lane bands and the fence stay open for the link port
# and hold buffers, which join no group. With the fence right below the bands,
# lane 2's buffers found room only in the channels and past the fence's east
# end, and its links ran 53 um out of their way (runs/merge_route_c.rst).
set link_rows 16
set band_bottom [expr {$core_top - $fence_rows_north * $row_height}]
set fence_bottom [expr {$core_bottom + $fence_rows_south * $row_height}]
set fence_top [expr {$band_bottom - $link_rows * $row_height}]
set column_pitch [expr {$fence_column_width + $fence_channel}]
set fence_columns [expr {int(ceil($member_area / $fence_density / ($fence_top - $fence_bottom) / $fence_column_width))}]
set fence_width [expr {$fence_columns * $column_pitch - $fence_channel}]
set fence_left [snap_site [expr {$die_width / 2 - $fence_width / 2}]]

set fence [odb::dbRegion_create $block check]
$fence setRegionType INCLUSIVE
for {set column 0} {$column < $fence_columns} {incr column} {
  set x0 [expr {$fence_left + $column * $column_pitch}]
  odb::dbBox_create $fence [to_dbu $x0] [to_dbu $fence_bottom] \
    [to_dbu [expr {$x0 + $fence_column_width}]] [to_dbu $fence_top]
}
set group [odb::dbGroup_create $fence check]
foreach inst $members {
  $group addInst $inst
}
utl::report [format "Check fence: %d cells, %.0f um2 in %d columns from x = %.2f to %.2f um." \
  [llength $members] $member_area $fence_columns $fence_left [expr {$fence_left + $fence_width}]]

# LANE INPUT REGISTERS
# Each lane's data, mask and slot registers, its clock gate and its ready
# register stand in the north rows below its own pins. A ready output has
# 200 ps from the clock to its pin, and in the placement without these
# bands lane 0's ready register stood 250 um east of its pin.
proc lane_of {name} {
  foreach {pattern width} {{u_in/data_q\[*} 512 {u_in/in_mask\[*} 64 {u_in/in_slot\[*} 6 {u_in/req_ready\[*} 1} {
    if {[string match $pattern $name] && [regexp {\[([0-9]+)\]} $name -> bit]} {
      return [expr {$bit / $width}]
    }
  }
  if {[regexp {^u_in/g_lane\[([0-9]+)\]\.u_gate} $name -> lane]} {
    return $lane
  }
  return -1
}

set lane_spans [list \
  [list $core_left [expr {$lane1_west - $lane_channel}]] \
  [list $lane1_west [expr {$lane1_west + $lane_width}]] \
  [list $lane2_west [expr {$lane2_west + $lane_width}]] \
  [list [expr {$lane2_west + $lane_pitch}] $core_right]]
set lane_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $lane_spans $lane] x0 x1
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu [snap_site $x0]] [to_dbu $band_bottom] \
    [to_dbu [snap_site $x1]] [to_dbu $core_top]
  lappend lane_groups [odb::dbGroup_create $region lane$lane]
}
foreach inst [$block getInsts] {
  set lane [lane_of [string map {\\ {}} [$inst getName]]]
  if {$lane >= 0} {
    [lindex $lane_groups $lane] addInst $inst
  }
}
foreach group $lane_groups {
  utl::report "[$group getName] input registers: [llength [$group getInsts]] cells."
}

# PINS
source flow/lib/pins.tcl
foreach entry $spread_pins {
  spread_bus_pins {*}$entry
}
place_level_pins
