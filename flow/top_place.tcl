source flow/top_load.tcl
open_stage 3_1_scan
read_mode_sdc $::env(TOP_PLACE_SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(TOP_PART_HALO_UM)
set band $::env(TOP_BAND_UM)

# port buffers
# every data port meets one buffer, so that the integrator's drive and load
# see a single pin; clocks, unconnected scan ports and the ports that the
# mode holds by case analysis are left out by the tool
buffer_ports -inputs -outputs

# partitions and their outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part && [regexp {g_part\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set parts $index $inst
    set box [$inst getBBox]
    dict set outline $index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# flops by name; the database keeps the netlist's escapes, which go before matching
set flop_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set flop_names $inst [string map {\\ ""} [$inst getName]]
  }
}

proc flops {expression} {
  set found {}
  dict for {inst name} $::flop_names {
    if {[regexp $expression $name]} {
      lappend found $inst
    }
  }
  return $found
}

# the nets one inverter, buffer or gate away from a net, flops and blocks aside
proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[dict exists $::flop_names $gate] || [[$gate getMaster] isBlock]} {
      continue
    }
    foreach other [$gate getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
        lappend found [$other getNet]
      }
    }
  }
  return $found
}

# the net on a flop's pin and those up to two gates away, the nearest first;
# the netlist puts a buffer and an inverter between some flops and their pins
proc near_nets {flop term} {
  set iterm [$flop findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set found [list [$iterm getNet]]
  set front $found
  foreach step {1 2} {
    set next {}
    foreach net $front {
      foreach other [next_nets $net] {
        if {$other ni $found} {
          lappend found $other
          lappend next $other
        }
      }
    }
    set front $next
  }
  return $found
}

# the partition input that a flop drives, or else the output that it captures
proc pin_of {flop partition} {
  foreach {term side} {QN isInputSignal D isOutputSignal} {
    foreach net [near_nets $flop $term] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $partition && [$iterm $side]} {
          return $iterm
        }
      }
    }
  }
  return NULL
}

# the output port that a flop drives, or else the input port that it takes
proc port_of {flop} {
  foreach {term side} {QN OUTPUT D INPUT} {
    foreach net [near_nets $flop $term] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $side} {
          return $bterm
        }
      }
    }
  }
  return NULL
}

# the nets that the gates on a net drive, flops and blocks aside
proc forward_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $::flop_names $gate] || [[$gate getMaster] isBlock]} {
      continue
    }
    foreach other [$gate getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend found [$other getNet]
      }
    }
  }
  return $found
}

# flops that capture a partition's outputs, directly or behind one gate
proc returns {partition} {
  set found {}
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach net [concat [list [$iterm getNet]] [forward_nets [$iterm getNet]]] {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
            [dict exists $::flop_names [$load getInst]]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# guides
# a flop that belongs beside a pin is put in the nearest row of its band that
# has room near the pin, and held there through global placement
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_y [um [$core yMin]]
set guided {}

proc put {inst x y} {
  global guided site_width
  set x [dbu [expr {round($x / $site_width) * $site_width}]]
  set y [dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend guided $inst
}

# flops {inst x ...} in rows from y0 on, step apart (negative below an edge),
# the nearest row first
proc guide_band {name flops rows y0 step} {
  set order [lsort -real -index 1 [lmap {inst along} $flops {list $inst $along}]]
  set free [lrepeat $rows -1e9]
  set worst 0.0
  foreach entry $order {
    lassign $entry inst along
    set width [um [[$inst getMaster] getWidth]]
    set wanted [expr {$along - $width / 2}]
    set best -1
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {max($wanted, [lindex $free $row])}]
      if {$best < 0 || $x < $best_x - 1.0} {
        set best $row
        set best_x $x
      }
      if {$x - $wanted <= 1.0} {
        break
      }
    }
    lset free $best [expr {$best_x + $width}]
    put $inst $best_x [expr {$y0 + $best * $step}]
    set worst [expr {max($worst, $best_x - $wanted)}]
  }
  puts [format "guide %-10s %4d flops, at most %.1f um along from their pins" $name [llength $order] $worst]
}

# flops {inst y ...} in the row of their pin, up to columns side by side from
# x0 inward (direction 1 from the west edge, -1 from the east edge)
proc guide_column {name flops x0 direction columns} {
  global row_height core_y
  set order [lsort -real -index 1 [lmap {inst along} $flops {list $inst $along}]]
  set taken {}
  set worst 0.0
  foreach entry $order {
    lassign $entry inst along
    set width [um [[$inst getMaster] getWidth]]
    set wanted [expr {int(round(($along - $core_y) / $row_height))}]
    set row $wanted
    while {[dict exists $taken $row] && [dict get $taken $row] >= $columns} {
      incr row
    }
    dict incr taken $row
    set x [expr {$x0 + $direction * ([dict get $taken $row] - 1) * ($width + 0.27)}]
    if {$direction < 0} {
      set x [expr {$x - $width}]
    }
    put $inst $x [expr {$core_y + $row * $row_height}]
    set worst [expr {max($worst, ($row - $wanted) * $row_height)}]
  }
  puts [format "guide %-10s %4d flops, at most %.1f um across from their pins" $name [llength $order] $worst]
}

# registers beside each partition, found by name (g_part[p] and the reset
# register of partition p) and by what they capture (the return registers);
# each lies in the band along the edge of its pin, so lane registers face
# the trunk and the rest the middle channel in both rows
set band_rows [expr {int(round($band / $row_height))}]
set halo_rows [expr {int(ceil($halo / $row_height - 1e-6))}]
dict for {index inst} $parts {
  lassign [dict get $outline $index] x1 y1 x2 y2
  set members [lsort -unique [concat \
    [flops "^g_part\\\[$index\\\]\\."] [flops "^part_rst_n\\\[$index\\\]"] [returns $inst]]]
  set south {}
  set north {}
  foreach flop $members {
    # a column's read data register takes both partitions' returns, and
    # stands beside the first
    if {$flop in $guided} {
      continue
    }
    set pin [pin_of $flop $inst]
    if {$pin eq "NULL"} {
      error "[$flop getName] reaches no pin of [$inst getName]"
    }
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[um [$box yMin]] < ($y1 + $y2) / 2} {
      lappend south $flop $x
    } else {
      lappend north $flop $x
    }
  }
  set below [expr {$core_y + (round(($y1 - $core_y) / $row_height) - $halo_rows - 1) * $row_height}]
  set above [expr {$core_y + (round(($y2 - $core_y) / $row_height) + $halo_rows) * $row_height}]
  guide_band south_$index $south $band_rows $below [expr {-$row_height}]
  guide_band north_$index $north $band_rows $above $row_height
}

# stream registers beside their pins, inputs in the west strip and outputs in
# the east strip
foreach {name expression x0 direction} [list \
    west {^in_(data|valid)\[} [expr {[um [$core xMin]] + 0.54}] 1 \
    east {^m_axis_iq_} [expr {[um [$core xMax]] - 0.54}] -1] {
  set found {}
  foreach flop [flops $expression] {
    set port [port_of $flop]
    if {$port eq "NULL"} {
      error "[$flop getName] reaches no port"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend found $flop [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  guide_column $name $found $x0 $direction 2
}

# channel blockages
# the phase logic serves all eight partitions, so the placer gathers it where
# the middle channel meets the central column channel; in top-final-2 it
# spread up and down that column channel and left 1,722 router violations at
# the crossing, so the column channels and the crossing take only a share of
# cells while the rest is placed; the shares end with global placement, so
# the tree and repair buffers can still go there
lassign [dict get $outline 0] - row0_y1 col0_x2 row0_y2
lassign [dict get $outline 1] col1_x1 - col1_x2
lassign [dict get $outline 2] col2_x1 - col2_x2
lassign [dict get $outline 3] col3_x1
lassign [dict get $outline 4] - row1_y1 - row1_y2
set channel_blockages {}
proc share_blockage {x1 y1 x2 y2 percent} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setMaxDensity $percent
  lappend ::channel_blockages $blockage
}
foreach {x1 x2} [list $col0_x2 $col1_x1 $col1_x2 $col2_x1 $col2_x2 $col3_x1] {
  share_blockage $x1 $row0_y1 $x2 $row0_y2 $::env(TOP_COLUMN_SHARE_PCT)
  share_blockage $x1 $row1_y1 $x2 $row1_y2 $::env(TOP_COLUMN_SHARE_PCT)
}
set reach $::env(TOP_CROSSING_REACH_UM)
share_blockage [expr {$col1_x2 - $reach}] $row0_y2 [expr {$col2_x1 + $reach}] $row1_y1 $::env(TOP_CROSSING_SHARE_PCT)

# global placement
# the guided flops stay put while the rest is placed around them, and are
# released for repair and legalization
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $guided {
  $inst setPlacementStatus PLACED
}
save_stage 3_2_global

# repair on ideal clocks at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# legality
check_placement -verbose

set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {index inst} $parts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "partition [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "partition [$inst getName] is off the manufacturing grid"
  }
  set orient [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orient} {
    error "partition [$inst getName] has orientation [$inst getOrient], not $orient"
  }
  if {![$inst isFixed]} {
    error "partition [$inst getName] is not fixed"
  }
}

# keep-out
set die [$block getDieArea]
set keepout [dbu $::env(TOP_KEEPOUT_UM)]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$die xMax] - $keepout && [$box yMax] > [$die yMax] - $keepout} {
    error "[$inst getName] lies in the keep-out"
  }
}

# groups by area: the phase path in the middle channel, the register
# interface, TAP, MBIST control and synchronizers in the south strip
lassign [dict get $outline 0] west_edge south_edge - middle_south
lassign [dict get $outline 3] - - east_edge
lassign [dict get $outline 4] - middle_north - north_edge
set middle_flops [flops {^(u_phase\.|lane_phase|apply_lanes|run_active)}]
set south_flops [flops {^(u_axil\.|u_regs\.|u_tap\.|u_mbist_ctl\.|u_\w*reset\w*\.|s_axil_|req_|rsp_|cfg_(valid|write|addr|wdata)\[|mbist_|bist_start|tdo)}]
set group_lines {}
foreach {name members x1 y1 x2 y2} [list \
    middle $middle_flops $west_edge $middle_south $east_edge $middle_north \
    south $south_flops [um [$core xMin]] [um [$core yMin]] $east_edge $south_edge] {
  set inside 0
  foreach inst $members {
    set box [$inst getBBox]
    if {[um [$box xMin]] >= $x1 && [um [$box xMax]] <= $x2 && [um [$box yMin]] >= $y1 && [um [$box yMax]] <= $y2} {
      incr inside
    }
  }
  lappend group_lines [format "group_%s_inside %d of %d" $name $inside [llength $members]]
}
puts [join $group_lines \n]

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

# constraints
check_constrained

save_stage 3_place
write_def $out/3_place.def

# reports
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt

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
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_area [expr {$::env(TOP_KEEPOUT_UM) ** 2}]
set own_area [expr {$core_area - $part_area - $keepout_area}]

set file [open $reports/3_place_summary.txt w]
puts $file [format "wns_ps %.1f" [worst_slack -max]]
puts $file [format "tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $file "cells $cells"
puts $file "taps $taps"
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "tap_area_um2 %.1f" $tap_area]
puts $file [format "partition_area_um2 %.1f" $part_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "own_area_um2 %.1f" $own_area]
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $part_area) / $core_area}]]
puts $file [format "own_utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $own_area}]]
puts $file [join $group_lines \n]
close $file
