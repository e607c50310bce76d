# holds a placed database to the floorplan targets of its level
# usage: openroad -exit -no_init scripts/check_floorplan.tcl  (env: CHECK_ODB, CHECK_LEVEL, CHECK_MK)

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set settings_file $::env(CHECK_MK)

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# make settings of the form NAME := VALUE
proc setting {name} {
  global settings_file
  set file [open $settings_file]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp "^${name}\\s*:?=\\s*(.*)$" $line -> value]} {
      return [string trim $value]
    }
  }
  error "setting $name not found in $settings_file"
}

# targets of the two levels
if {$level eq "part"} {
  set utilization_target 52.0
  set top_layer M6
} elseif {$level eq "top"} {
  set utilization_target 100.0
  set top_layer M7
} else {
  error "level must be part or top"
}

set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set die [$block getDieArea]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# utilization: cells, taps and macros over the core
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result [expr {$unplaced == 0}] placed "$unplaced unplaced instances"
if {$level eq "part"} {
  set planned [expr {100.0 * [setting FLOOR_UTILIZATION]}]
  result [expr {abs($planned - $utilization_target) < 0.01}] utilization_setting \
    "flow sizes the core for [format %.1f $planned]% against the target of $utilization_target%"
}
result [expr {$utilization <= $utilization_target}] utilization \
  "[format %.2f $utilization]% of the core (limit $utilization_target%)"

# pin sides: name pattern and the edge it must sit on
proc edge_of {bterm} {
  global die_x2 die_y2
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [list S $y] [list N [expr {$die_y2 - $y}]] [list W $x] [list E [expr {$die_x2 - $x}]]]
  set nearest [lindex [lsort -real -index 1 $distances] 0 0]
  return [list $nearest $x $y]
}

if {$level eq "part"} {
  set rules {
    {lane_in_*  S west}
    {lane_out_* S east}
    {phase_*    N any}
    {cfg_*      N any}
    {bist_*     N any}
    {scan_*     N any}
    {test_mode  N any}
    {clk        N any}
    {rst_n      N any}
  }
} else {
  set rules {
    {s_axis_iq_* W any}
    {m_axis_iq_* E below_keepout}
    {s_axil_*    S any}
    {tck         S any}
    {tms         S any}
    {tdi         S any}
    {trst_n      S any}
    {tdo         S any}
    {tdo_oe      S any}
    {scan_*      S any}
    {test_mode   S any}
    {clk         S any}
    {rst_n       S any}
    {aclk        S any}
    {aresetn     S any}
  }
}

set wrong {}
set unmatched {}
set pin_layer_high {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach rule $rules {
  lassign $rule pattern side where
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [edge_of $bterm] edge x y
    set ok [expr {$edge eq $side}]
    if {$where eq "west" && $x > $die_x2 / 2} {
      set ok 0
    }
    if {$where eq "east" && $x < $die_x2 / 2} {
      set ok 0
    }
    if {$where eq "below_keepout" && $y > $die_y2 - 40.0} {
      set ok 0
    }
    if {!$ok} {
      lappend wrong "[$bterm getName] ($edge [format %.1f $x] [format %.1f $y])"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend pin_layer_high [$bterm getName]
        }
      }
    }
  }
  if {$count == 0} {
    lappend unmatched $pattern
  }
}
result [expr {[llength $unmatched] == 0}] pin_patterns "patterns with no port: $unmatched"
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] ports off their edge: [lrange $wrong 0 9]"
result [expr {[llength $pin_layer_high] == 0}] pin_layers "ports above $top_layer: [lrange $pin_layer_high 0 9]"

# macros: legal, inside the core, pin edge toward the core centre
set center_x [expr {($core_x1 + $core_x2) / 2}]
set center_y [expr {($core_y1 + $core_y2) / 2}]
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
  # mean position of the signal pins, placed
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
    set sum_y [expr {$sum_y + ([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
    incr pins
  }
  if {$pins == 0} {
    continue
  }
  set pin_x [expr {$sum_x / $pins}]
  set pin_y [expr {$sum_y / $pins}]
  set mid_x [expr {($x1 + $x2) / 2}]
  set mid_y [expr {($y1 + $y2) / 2}]
  # the pins must lie on the half of the macro that faces the core centre
  set toward_x [expr {($center_x - $mid_x) * ($pin_x - $mid_x)}]
  set toward_y [expr {($center_y - $mid_y) * ($pin_y - $mid_y)}]
  if {max($toward_x, $toward_y) <= 0} {
    lappend macro_faults "[$inst getName] ([$inst getOrient]) has its pins away from the core centre"
  }
}
if {$level eq "part"} {
  result [expr {$macro_count > 0}] macro_count "$macro_count macros"
}
result [expr {[llength $macro_faults] == 0}] macros "$macro_count macros: [lrange $macro_faults 0 5]"

# signal wiring above the level's top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 9} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
result [expr {$high_wires == 0}] routing_layers "$high_wires signal nets with wiring above $top_layer"

# keep-out and channels at the top
if {$level eq "top"} {
  set keep_x1 [expr {$die_x2 - 40.0}]
  set keep_y1 [expr {$die_y2 - 40.0}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $keep_x1 + 0.001 && [um [$box yMax]] > $keep_y1 + 0.001} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances in the keep-out: [lrange $inside 0 5]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $keep_x1 + 0.001 && [um [$box yMin]] <= $keep_y1 + 0.001 \
        && [um [$box xMax]] >= $die_x2 - 0.001 && [um [$box yMax]] >= $die_y2 - 0.001} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {$name ni $covered} {
      lappend missing $name
    }
  }
  result [expr {[llength $missing] == 0}] keepout_layers "layers without a routing blockage over the keep-out: $missing"
  set ratio [expr {$die_x2 / $die_y2}]
  result [expr {abs($ratio - 2.0) < 0.01}] outline "die [format %.2f $die_x2] x [format %.2f $die_y2] um, ratio [format %.3f $ratio]"

  # channels between neighbouring partitions
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pni_part"} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
    }
  }
  result [expr {[llength $boxes] == 8}] partitions "[llength $boxes] partition instances"
  set widest 0.0
  foreach a $boxes {
    set nearest_x 1e9
    set nearest_y 1e9
    foreach b $boxes {
      if {$a eq $b} {
        continue
      }
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      if {$by1 < $ay2 && $ay1 < $by2 && $bx1 >= $ax2} {
        set nearest_x [expr {min($nearest_x, $bx1 - $ax2)}]
      }
      if {$bx1 < $ax2 && $ax1 < $bx2 && $by1 >= $ay2} {
        set nearest_y [expr {min($nearest_y, $by1 - $ay2)}]
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap < 1e9} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  result [expr {$widest <= 12.0}] channels "widest channel between partitions [format %.2f $widest] um (limit 12)"
  set mirrored_wrong {}
  foreach a $boxes {
    lassign $a x1 y1 x2 y2 orient name
    set north [expr {($y1 + $y2) / 2 > $die_y2 / 2}]
    if {$north && $orient ne "MX" || !$north && $orient ne "R0"} {
      lappend mirrored_wrong "$name $orient"
    }
  }
  result [expr {[llength $mirrored_wrong] == 0}] partition_orientation "north row MX, south row R0: $mirrored_wrong"
}

# scan chains are stitched after placement; before that there is nothing to hold
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "NOTE chains: not checked here; chain lengths are checked once the chains are stitched ($scan_flops scan flops placed)"

puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
  exit 1
}
