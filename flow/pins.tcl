source flow/load.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_top [um [$die yMax]]
set layer [[ord::get_db_tech] findLayer $::env(FLOOR_PIN_LAYER)]
set pitch [um [$layer getPitch]]
set offset [um [lindex [[$block findTrackGrid $layer] getGridX] 0]]
set pin_width [um [$layer getWidth]]
set pin_length [expr {4 * $pin_width}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# names spread evenly over x1 to x2 on the layer's tracks, at the edge at y
proc spread {names x1 x2 y} {
  global pitch offset pin_width pin_length layer
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x2 - $x1) / $count}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit between $x1 and $x2"
  }
  set index 0
  foreach name $names {
    set x [expr {$x1 + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
}

# macro columns stand in the north corners, so the north pins keep between them
set north_left 0.0
set north_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $die_width / 2} {
      set north_left [expr {max($north_left, [um [$box xMax]])}]
    } else {
      set north_right [expr {min($north_right, [um [$box xMin]])}]
    }
  }
}
set middle [expr {$die_width / 2}]

# south edge, toward the trunk: the lane, entering at the west and leaving at the east
spread [concat [ports lane_in_data*] [ports lane_in_valid]] [expr {0.1 * $die_width}] [expr {0.45 * $die_width}] 0
spread [concat [ports lane_out_data*] [ports lane_out_valid]] [expr {0.55 * $die_width}] [expr {0.9 * $die_width}] 0

# north edge, toward the middle channel: clk at the centre, inputs to its
# west and outputs to its east, test and reset next to the clock
place_pin -pin_name clk -layer [$layer getName] \
  -location [list [expr {$offset + round(($middle - $offset) / $pitch) * $pitch}] $die_top] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary

set west [concat \
  [ports bist_start] \
  [ports cfg_req_wdata*] [ports cfg_req_addr*] [ports cfg_req_write] [ports cfg_req_valid] \
  [ports cfg_apply] [ports cfg_run] \
  [ports phase_in*] \
  [ports scan_in*] [ports scan_en] [ports test_mode] [ports rst_n]]
set east [concat \
  [ports scan_out*] \
  [ports phase_strobe] [ports phase_out*] \
  [ports cfg_rsp_valid] [ports cfg_rsp_error] [ports cfg_rsp_rdata*] \
  [ports bist_done] [ports bist_fail*]]
set gap [expr {4 * $pitch}]
spread $west [expr {$north_left + 2 * $gap}] [expr {$middle - $gap}] $die_top
spread $east [expr {$middle + $gap}] [expr {$north_right - 2 * $gap}] $die_top

# every signal port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend lines [format "%s %.3f %.3f" [$bterm getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set file [open $out/reports/2_3_pins.txt w]
puts $file [join [lsort -dictionary $lines] \n]
close $file

save_stage 2_3_pins
