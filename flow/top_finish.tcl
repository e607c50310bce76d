source flow/top_corners.tcl
open_stage $::env(TOP_FINISH_FROM)
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_ROUTE_SDC)

set block [ord::get_db_block]
set reports $out/reports

# partition cover
# The floorplan stage read the partition's abstract without its cover, for
# the global router, and the macro stage drew the cover as obstructions of
# the top, which every routing session kept clear. The master takes the
# cover back here, so that the final database holds the partition as its LEF
# gives it, and every obstruction of the master is compared with that LEF.
set tech [ord::get_db_tech]
set part_master [[ord::get_db] findMaster $part]
set cover [odb::dbStringProperty_find $block part_cover]
if {$part_master eq "NULL" || $cover eq "NULL"} {
  error "the database has no $part master or no part_cover"
}
set cover_rects [lassign [$cover getValue] cover_name]
foreach {x1 y1 x2 y2} $cover_rects {
  if {[odb::dbBox_create $part_master [$tech findLayer $cover_name] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] eq "NULL"} {
    error "the $part master took no $cover_name cover"
  }
}

proc obstruction_key {layer x1 y1 x2 y2} {
  return [format "%s %.4f %.4f %.4f %.4f" $layer $x1 $y1 $x2 $y2]
}
set in_db {}
foreach box [$part_master getObstructions] {
  lappend in_db [obstruction_key [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set file [open $::env(TOP_PART_LEF)]
set in_lef {}
set in_obs 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
    lappend in_lef [obstruction_key $layer $x1 $y1 $x2 $y2]
  } elseif {$in_obs && [string trim $line] ne ""} {
    error "$::env(TOP_PART_LEF): obstruction line not read: $line"
  }
}
close $file
if {[llength $in_lef] == 0 || [lsort $in_db] ne [lsort $in_lef]} {
  error "the $part master's obstructions differ from $::env(TOP_PART_LEF):\n  database: [lsort $in_db]\n  LEF: [lsort $in_lef]"
}
puts "$part master: [llength $in_db] obstructions, as in $::env(TOP_PART_LEF)"

# fill
set cells_before [llength [$block getInsts]]
filler_placement $::env(TOP_FILL_CELLS)
set fillers [expr {[llength [$block getInsts]] - $cells_before}]
check_placement -verbose

# every site of every row is covered
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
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

# keep-out: no cell of any kind
set die [$block getDieArea]
set keepout [dbu $::env(TOP_KEEPOUT_UM)]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$die xMax] - $keepout && [$box yMax] > [$die yMax] - $keepout} {
    error "[$inst getName] lies in the keep-out"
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
# the ECO sessions of top-final-12 left 10 million guides, 231,155 of them
# distinct, which made its final database 2.96 GB
source flow/top_guides.tcl
puts "repeated guides dropped: [drop_repeated_guides]"
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $::env(TOP_FILL_CELLS) TAPCELL*] $out/final.v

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

set slews {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $part} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  lappend slews [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# cells and utilization: cells, taps and partitions over the core, and the
# top's own cells over the core outside the partitions and the keep-out
set cell_area 0.0
set tap_area 0.0
set part_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set part_area [expr {$part_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set own_area [expr {$core_area - $part_area - $::env(TOP_KEEPOUT_UM) ** 2}]

set file [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
puts $file [join [arrival_lines [clock_arrivals]] \n]
puts $file [join [port_register_lines] \n]
puts $file [format "clock_slew_max_ps %.1f" [tcl::mathfunc::max {*}$slews]]
puts $file "cells $cells"
puts $file "taps $taps"
puts $file "fill_cells $fillers"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $part_area) / $core_area}]]
puts $file [format "own_utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $own_area}]]
close $file
