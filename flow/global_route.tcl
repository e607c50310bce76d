source flow/corners.tcl
open_stage 4_cts
free_repair_vt
set ::clock_tree_built 1
read_mode_sdc $::env(ROUTE_SDC)

set block [ord::get_db_block]
set reports $out/reports
set period [get_property [get_clocks clk] period]

# layers
# nothing above M6, where the supply pins lie; M1 is left to the cells' pins
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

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
set overflow [route_overflow -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt]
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

# repair on the routed estimate, only where the tree's stage left a miss
set cells_before [llength [$block getInsts]]
if {[worst_slack -max] < 0 || [worst_slack -min] < $::env(CTS_HOLD_MARGIN_PS)} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)
  detailed_placement
  set overflow [route_overflow -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_1_congestion.rpt]
  stop_on_overflow $overflow
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
}
set repaired [expr {[llength [$block getInsts]] - $cells_before}]

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.txt

set file [open $reports/5_1_grt_summary.txt w]
puts $file "overflow $overflow"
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
close $file

# detailed routing starts only on a clean route with setup within 5% of
# the period at the slow corner
set setup [worst_slack -corner slow -max]
if {$setup < -0.05 * $period} {
  write_db $out/5_1_grt_late.odb
  error [format "setup at the slow corner is %.1f ps after global routing, beyond 5%% of the period" $setup]
}

save_stage 5_1_grt

