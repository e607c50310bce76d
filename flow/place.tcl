source flow/load.tcl
open_stage 3_1_scan
read_mode_sdc $::env(PLACE_SDC)

set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage 3_2_global

# repair on ideal clocks at the slow corner
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# legality
check_placement -verbose

# macros inside the core, fixed, unrotated and with their pins on the M4 tracks
set core [$block getCoreArea]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      error "macro pin [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# constraints
check_constrained

save_stage 3_place

# reports
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set threshold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr threshold $vt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set file [open $reports/3_place_summary.txt w]
puts $file [format "wns_ps %.1f" [worst_slack -max]]
puts $file [format "tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $file "cells $cells"
puts $file "taps $taps"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "tap_area_um2 %.1f" $tap_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {vt count} $threshold {
  puts $file [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $file

# boxes for the placement picture
set file [open $reports/3_place_boxes.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M6}} {
        puts $file "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $file
