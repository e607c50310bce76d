set part $::env(PART)
set views $::env(PART_VIEWS)
set view $::env(VIEW)
set platform $::env(PLATFORM_DIR)
file mkdir $views

source $platform/liberty_suppressions.tcl
foreach lib $::env(PART_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_VIEW_ODB)
set block [ord::get_db_block]

# abstract
# every layer that the partition uses is closed over its whole outline, so
# the top crosses it on M7 alone and meets its pins only at the edges
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$part.lef
  exit
}

# a routed database has its clock tree, so its clocks are propagated and
# the port budgets follow the tree
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# constraints
# write_timing_model counts an input's driving cell into every arc, so the
# partition's drivers are left out here: the top sees its own drivers
rename ::set_driving_cell ::part_views_driving_cell
proc ::set_driving_cell {args} {}
source $platform/setRC.tcl
read_sdc $::env(PART_VIEW_SDC)
rename ::set_driving_cell {}
rename ::part_views_driving_cell ::set_driving_cell

# parasitics
# a routed database is extracted, a placed one estimated from placement
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${part}_$view.spef
  read_spef $views/${part}_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${part}_$view -cell_name $part $views/${part}_$view.lib

set file [open $views/${part}_$view.txt w]
puts $file "database $::env(PART_VIEW_ODB)"
puts $file "constraints $::env(PART_VIEW_SDC)"
puts $file "parasitics [expr {$routed ? "extracted" : "estimated from placement"}]"
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
close $file
