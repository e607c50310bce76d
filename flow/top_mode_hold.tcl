source flow/top_corners.tcl
open_stage $::env(TOP_HOLD_FROM)
set ::clock_tree_built 1
set mode $::env(MODE)
read_mode_sdc flow/sdc/${top}_$mode.sdc

set block [ord::get_db_block]
set reports $out/reports
set stage $::env(TOP_HOLD_TO)

# hold in a test mode
# the earlier stages repair the functional mode; shift and capture time the
# three clock trees as one scan clock, and shift times the chains, so their
# hold is repaired here, one mode a session
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the flops behind the gates would go unrepaired; the gates' SE
# is held at 0 here instead, which times the same clock arcs
if {$mode eq "shift"} {
  set gates {}
  foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend gates [get_pins -of_objects $inst -filter "name == SE"]
    }
  }
  set_case_analysis 0 $gates
}

estimate_parasitics -placement
set before {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend before [format "%s_%s %.1f" $corner $side [worst_slack -corner $corner -$side]]
  }
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_before.txt

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
detailed_placement
estimate_parasitics -placement

# a second pass mends what legalization undid
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)

# lockup latches back to DLLx1, as in the tree's stage
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $::env(TOP_VT_TAG) 0]]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_top_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
    $inst swapMaster $lockup_master
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

save_stage $stage

report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
set file [open $reports/${stage}_summary.txt w]
puts $file "mode $mode"
foreach line $before {
  puts $file "before_repair_$line"
}
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $file
