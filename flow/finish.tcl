source flow/corners.tcl
open_stage 5_2_route
set ::clock_tree_built 1
read_mode_sdc $::env(ROUTE_SDC)

set block [ord::get_db_block]
set reports $out/reports

# fill
set cells_before [llength [$block getInsts]]
filler_placement $::env(FINISH_FILL_CELLS)
set fillers [expr {[llength [$block getInsts]] - $cells_before}]
check_placement -verbose

# every site of every row is covered, taps kept
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  for {set y [$cell yMin]} {$y < [$cell yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$cell xMin] [$cell xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  set covered {}
  if {[dict exists $spans [$box yMin]]} {
    set covered [lsort -integer -index 0 [dict get $spans [$box yMin]]]
  }
  foreach span $covered {
    if {[lindex $span 1] <= $reach || [lindex $span 0] >= [$box xMax]} {
      continue
    }
    if {[lindex $span 0] > $reach} {
      incr gaps
    }
    set reach [lindex $span 1]
  }
  if {$reach < [$box xMax]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps gaps are left in the rows after fill"
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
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

# final views
# the database and DEF are written before extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $::env(FINISH_FILL_CELLS) TAPCELL*] $out/final.v

# timing on extracted parasitics, read once for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt

set latencies [dict get [::clock_arrival::latencies $::env(PART_MACROS)] clk]
set arrivals {}
dict for {pin corners} $latencies {
  dict for {corner time} $corners {
    dict lappend arrivals $corner [sta::time_sta_ui $time]
  }
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}

set file [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
  set values [dict get $arrivals $corner]
  puts $file [format "register_latency_%s_ps mean %.1f skew %.1f" $corner \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $file "cells $cells"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file "fill_cells $fillers"
puts $file "taps $taps"
close $file
