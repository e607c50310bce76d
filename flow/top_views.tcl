set top $::env(TOP)
set out $::env(TOP_DIR)
set views $::env(TOP_VIEWS)
set view $::env(VIEW)
set platform $::env(PLATFORM_DIR)
file mkdir $views

source $platform/liberty_suppressions.tcl
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $out/final.odb

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# constraints
# write_timing_model counts an input's driving cell into every arc, so the
# drivers are left out here and the level above sees its own
set ::clock_tree_built 1
rename ::set_driving_cell ::top_views_driving_cell
proc ::set_driving_cell {args} {}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc $::env(TOP_VIEW_SDC)
rename ::set_driving_cell {}
rename ::top_views_driving_cell ::set_driving_cell

# one set of extraction rules serves every corner
read_spef $out/final.spef

write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib

set file [open $views/${top}_$view.txt w]
puts $file "database $out/final.odb"
puts $file "constraints $::env(TOP_VIEW_SDC)"
puts $file "parasitics $out/final.spef"
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
close $file
