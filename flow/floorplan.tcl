source flow/load.tcl

read_lef $::env(PART_TECH_LEF)
foreach lef [concat $::env(PART_CELL_LEFS) $::env(PART_REPAIR_LEFS) $::env(PART_MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $part
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the kit's LEF"
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# synthesis figures
set file [open $out/reports/1_synth_area.txt]
set cell_area ""
set swap_area 0.0
while {[gets $file line] >= 0} {
  if {[regexp {^cell_area_um2 (\S+)} $line -> value]} {
    set cell_area $value
  } elseif {[regexp {^flop DFFHQNx(\d)_(ASAP7_75t_\w+) (\d+)} $line -> drive suffix count]} {
    set swap_area [expr {$swap_area + $count * ([master_area SDFHx${drive}_$suffix] - [master_area DFFHQNx${drive}_$suffix])}]
  }
}
close $file
if {$cell_area eq ""} {
  error "no cell area in the synthesis report"
}

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# outline
# the core holds the netlist after the scan swap with its allowance for the
# tree and repair, the macros and the taps, at the target utilization; the
# tap count follows the outline, so the size is found in a few passes
set utilization $::env(FLOOR_UTILIZATION)
set logic_area [expr {($cell_area + $swap_area) * (1.0 + $::env(FLOOR_GROWTH))}]
set tap_area [master_area TAPCELL_ASAP7_75t_L]
set tap_distance $::env(FLOOR_TAP_DISTANCE_UM)
set grid [expr {8 * $row_height}]
set margin $::env(FLOOR_MARGIN_UM)
set side [expr {sqrt(($logic_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {int($side / $row_height)}]
  set taps [expr {$rows * (2 + int($side / (2.0 * $tap_distance)))}]
  set side [expr {sqrt(($logic_area + $macro_area + $taps * $tap_area) / $utilization)}]
}
set core_side [expr {ceil($side / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

set file [open $out/reports/2_1_floorplan.txt w]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "scan_swap_um2 %.1f" $swap_area]
puts $file [format "growth_pct %.0f" [expr {100 * $::env(FLOOR_GROWTH)}]]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "tap_estimate %d" $taps]
puts $file [format "utilization_pct %.0f" [expr {100 * $utilization}]]
puts $file [format "core_um %.3f x %.3f" $core_side $core_side]
puts $file [format "die_um %.3f x %.3f" $die_side $die_side]
close $file

save_stage 2_1_floorplan
