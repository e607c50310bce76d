source flow/top_corners.tcl
open_stage $::env(TOP_ECO_FROM)
set ::clock_tree_built 1
set step $::env(TOP_ECO_STEP)
set stage $::env(TOP_ECO_TO)

set block [ord::get_db_block]
set reports $out/reports
if {![grt::have_routes]} {
  error "$::env(TOP_ECO_FROM) holds no global route"
}

# cells that a repair session added or resized carry this property, so that
# the routing session finds their nets
proc changed_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_changed] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# routing: the nets of every changed cell lose their wires and are routed
# again along the guides that each repair session left
if {$step eq "route"} {
  set mode func
  read_mode_sdc flow/sdc/${top}_func.sdc
  set changed [changed_cells]
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $changed]} {
    set_routing_layers -signal M2-M7 -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
    set_thread_count $::env(NUM_THREADS)
    # the router's passes, capped as in the detailed route when asked
    set passes {}
    if {$::env(TOP_ROUTE_END_ITER) ne ""} {
      set passes [list -droute_end_iter $::env(TOP_ROUTE_END_ITER)]
    }
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$passes
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
      write_db $out/${stage}_failed.odb
      error "the repair's routing leaves $violations router violations"
    }
  }
  foreach inst $changed {
    odb::dbProperty_destroy [odb::dbBoolProperty_find $inst eco_changed]
  }
  save_stage $stage
  set file [open $reports/${stage}_summary.txt w]
  puts $file "cells_changed [llength $changed]"
  puts $file "nets_rerouted [dict size $nets]"
  close $file
  exit
}

# extraction session: extraction drops the router's patches from the
# database in memory, so it writes the parasitics and ends unsaved, and the
# repair session reads them
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${stage}.spef
  exit
}

# repair session of one mode
set mode $::env(MODE)
read_mode_sdc flow/sdc/${top}_$mode.sdc

# shift mode: the clock gates' SE held at 0, as in the tree's hold stages
if {$mode eq "shift"} {
  set gates {}
  foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend gates [get_pins -of_objects $inst -filter "name == SE"]
    }
  }
  set_case_analysis 0 $gates
}

# parasitics from the extraction session; nets that an earlier repair
# session added have no wires yet and count their pins alone
foreach corner {slow fast} {
  read_spef -corner $corner $out/${stage}.spef
}

proc slacks {} {
  set found {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set found ${corner}_$side [worst_slack -corner $corner -$side]
    }
  }
  return $found
}

set before [slacks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/${stage}_before.txt

# setup only in the functional mode, since the test modes run at 10 ns
set setup_miss [expr {$mode eq "func" && [worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < 0}]
set slew_miss [expr {$mode eq "func" && [sta::max_slew_violation_count] > 0}]
set cells_before [llength [$block getInsts]]
if {$setup_miss || $hold_miss || $slew_miss} {
  # every placed cell keeps its place, and only new and resized cells are
  # legalized
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # pin swaps, clones and removed buffers would rewire cells that keep their
  # master, whose old wires the routing session does not find, so only
  # resizing and new buffers are allowed
  global_route -start_incremental
  if {$slew_miss} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal

  # lockup latches back to DLLx1, as in the earlier stages
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $::env(TOP_VT_TAG) 0]]
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_top_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
      $inst swapMaster $lockup_master
    }
  }

  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [$inst getMaster]} {
      if {[odb::dbBoolProperty_find $inst eco_changed] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_changed 1
      }
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental
  global_connect
}

save_stage $stage

set file [open $reports/${stage}_summary.txt w]
puts $file "mode $mode"
dict for {key value} $before {
  puts $file [format "before_%s_ps %.1f" $key $value]
}
dict for {key value} [slacks] {
  puts $file [format "after_%s_ps %.1f" $key $value]
}
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $file "cells_changed [llength [changed_cells]]"
close $file
