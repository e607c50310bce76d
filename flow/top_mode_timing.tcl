source flow/top_corners.tcl
open_stage $::env(TOP_TIMING_STAGE)
set ::clock_tree_built 1
set mode $::env(MODE)
set stage $::env(TOP_TIMING_STAGE)
read_mode_sdc flow/sdc/${top}_$mode.sdc

# parasitics: extracted on the final database, else the router's or the
# placement's estimate
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the flops behind the gates unclocked in shift mode (sign-off times
# them); for the count of unconstrained endpoints there the gates' SE is held
# at 0 instead, which times the same clock arcs
if {$mode eq "shift"} {
  set gates {}
  foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend gates [get_pins -of_objects $inst -filter "name == SE"]
    }
  }
  set_case_analysis 0 $gates
  worst_slack -max
}
check_constrained

set name $out/reports/[expr {$stage eq "final" ? "6" : $stage}]_timing_$mode
set file [open $name.txt w]
puts $file "mode $mode"
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
close $file
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $name.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $name.txt
}
