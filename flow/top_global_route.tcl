source flow/top_corners.tcl
source flow/top_case.tcl
open_stage $::env(TOP_GRT_FROM)
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_ROUTE_SDC)

set block [ord::get_db_block]
set reports $out/reports
set period [get_property [get_clocks clk] period]

# layers
# signals on M2 to M7, M1 left to the cells' pins, M8 and M9 for the mesh;
# clocks stay on the upper layers that the tree was built for, since on M2
# and M3 a leaf of the tree came 200 ps later than its M5 estimate
set_routing_layers -signal M2-M7 -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the tree's root nets come with double spacing, which the router drops on
# its own where the channels overflow; they route with the default rule
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}

# global_route, and the total overflow of its last report
proc route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set overflow ""
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
      set overflow $value
    }
  }
  if {$overflow eq ""} {
    error "global_route printed no total overflow"
  }
  return $overflow
}

# a congested route is kept for a look, and the stage stops
proc stop_on_overflow {overflow} {
  if {$overflow > 0} {
    write_db $::out/5_1_grt_congested.odb
    error "global routing leaves $overflow overflows; see $::reports/5_1_congestion.rpt"
  }
}

pin_access
set overflow [route_overflow -allow_congestion -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/5_1_congestion.rpt]
stop_on_overflow $overflow

estimate_parasitics -global_routing
set before {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend before [format "%s_%s %.1f" $corner $side [worst_slack -corner $corner -$side]]
  }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_before_repair.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> $reports/5_1_grt_before_repair.txt

# lockup latches back to DLLx1 after a repair, as in the tree's stage
proc restore_lockups {} {
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $::env(TOP_VT_TAG) 0]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_top_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
      $inst swapMaster $lockup_master
    }
  }
}

# the repaired cells legalized and rerouted
proc reroute {} {
  detailed_placement
  set overflow [route_overflow -end_incremental -allow_congestion -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
    -congestion_report_file $::reports/5_1_congestion.rpt]
  stop_on_overflow $overflow
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  return $overflow
}

# repair on the routed estimate, only where the tree's stage left a miss;
# slew is judged and repaired with the scan enable and test mode ports free,
# since the tree's stage left 30 scan enable pins of top-final-13 at up to
# 535 ps here
set cells_before [llength [$block getInsts]]
set rounds 0
set free_ports $::env(TOP_SLEW_FREE_PORTS)
set slew_misses [with_ports_free func $free_ports {sta::max_slew_violation_count}]
if {[worst_slack -max] < 0 || [worst_slack -min] < $::env(TOP_HOLD_MARGIN_PS) / 2.0 || $slew_misses > 0} {
  global_route -start_incremental
  with_ports_free func $free_ports {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # no buffer removal: the port buffers stay for the integrator, and the
  # incremental reroute stopped on the first move of this repair with an
  # edge's usage wrapped below zero ([ERROR GRT-0228] usage=65534); without
  # the removal, which the default sequence tries first, it ran through
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
  restore_lockups
  set overflow [reroute]

  # legalizing and rerouting 300 hold buffers took hold at the fast corner
  # from +5.0 to -14.0 ps (run top-route-2), and the hold repair and the
  # reroute took setup at the slow corner from -42.2 to -53.8 ps (run
  # top-final-3), so both are repaired again on the new routes while either
  # misses
  while {$rounds < 2 && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
    global_route -start_incremental
    if {[worst_slack -max] < 0} {
      repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
    restore_lockups
    set overflow [reroute]
    incr rounds
  }
}
set repaired [expr {[llength [$block getInsts]] - $cells_before}]

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt

# north-south wiring over the partitions, where the top has M7 alone
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend part_boxes [$inst getBBox]
  }
}
set m7_length 0
set m7_nets 0
foreach net [$block getNets] {
  set over 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} {
      continue
    }
    set box [$guide getBox]
    foreach part $part_boxes {
      set low [expr {max([$box yMin], [$part yMin])}]
      set high [expr {min([$box yMax], [$part yMax])}]
      if {$high > $low && [$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]} {
        set over [expr {$over + $high - $low}]
      }
    }
  }
  if {$over > 0} {
    incr m7_nets
    set m7_length [expr {$m7_length + $over}]
  }
}

set file [open $reports/5_1_grt_summary.txt w]
puts $file "overflow $overflow"
puts $file [format "m7_over_partitions_um %.1f" [um $m7_length]]
puts $file "m7_over_partitions_nets $m7_nets"
puts $file "clock_rules_dropped $rules"
foreach line $before {
  puts $file "before_repair_$line"
}
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
puts $file "cells_added $repaired"
puts $file "rounds_after_reroute $rounds"
puts $file "slew_pins_before $slew_misses"
puts $file "slew_pins_after [with_ports_free func $free_ports {sta::max_slew_violation_count}]"
close $file

# detailed routing starts only on a clean route with setup within the
# gate (5% of the period unless a run sets it wider to see its layout) and
# hold within 5 ps at both corners
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < -$::env(TOP_GRT_SETUP_GATE_PS) || $hold < -5} {
  write_db $out/5_1_grt_late.odb
  error [format "setup is %.1f ps and hold %.1f ps after global routing" $setup $hold]
}

save_stage 5_1_grt
