# usage: openroad -exit -no_init scripts/check_floorplan.tcl
# (env: CHECK_ODB, CHECK_LEVEL, CHECK_MK, and CHECK_STAGE=final for a routed database)

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set settings_file $::env(CHECK_MK)
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed final}} {
  error "CHECK_STAGE must be placed or final"
}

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
set keepout_um 40.0
set channel_limit_um 12.0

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
if {$stage eq "final" && $level eq "part"} {
  # the specification sizes the outline for 52% with the tree and repair
  # allowed for, and the floorplan rounds the core side up to whole steps of
  # eight rows (2.16 um); a final database on target therefore lies between
  # 52% of a core one step smaller a side and 52% itself
  set step [expr {8 * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]
  set width [expr {$core_x2 - $core_x1}]
  set height [expr {$core_y2 - $core_y1}]
  set least [expr {$utilization_target * ($width - $step) * ($height - $step) / ($width * $height)}]
  result [expr {$utilization >= $least && $utilization <= $utilization_target}] utilization \
    [format "%.2f%% of the core (%.2f%% to %.1f%%, the core being rounded up by at most %.2f um a side)" \
      $utilization $least $utilization_target $step]
} else {
  result [expr {$utilization <= $utilization_target}] utilization \
    "[format %.2f $utilization]% of the core (limit $utilization_target%)"
}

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
    if {$where eq "below_keepout" && [um [[$bterm getBBox] yMax]] > $die_y2 - $keepout_um} {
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

# wiring by layer
# every signal shape, wire or via, at or below the level's top layer, and at
# the top no shape on M1 to M7 over the keep-out
proc routing_level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc via_levels {via} {
  return [list [routing_level [$via getBottomLayer]] [routing_level [$via getTopLayer]]]
}

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set keep_x1 [expr {[$die xMax] - round($keepout_um * $dbu)}]
set keep_y1 [expr {[$die yMax] - round($keepout_um * $dbu)}]
set keep_level 7
set high_nets {}
set keepout_shapes {}
set routed_nets 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc in_keepout {box} {
  global keep_x1 keep_y1 level
  return [expr {$level eq "top" && [$box xMax] > $keep_x1 && [$box yMax] > $keep_y1}]
}

foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set high 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [via_levels $via] low upper
        } else {
          set low [routing_level [$shape getTechLayer]]
          set upper $low
        }
        if {$upper > $top_level} {
          set high 1
        }
        if {$low <= $keep_level && [in_keepout [$shape getBox]]} {
          lappend keepout_shapes "[$net getName] wire"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_levels $via] low upper
      } else {
        set low [routing_level [$box getTechLayer]]
        set upper $low
      }
      if {$upper > $top_level} {
        set high 1
      }
      if {$low <= $keep_level && [in_keepout $box]} {
        lappend keepout_shapes "[$net getName] special wire"
      }
    }
  }
  if {$signal && $high} {
    lappend high_nets [$net getName]
  }
}
if {$stage eq "final"} {
  result [expr {$routed_nets > 0}] routed "$routed_nets nets with routed wiring"
}
result [expr {[llength $high_nets] == 0}] routing_layers \
  "[llength $high_nets] signal nets with wiring above $top_layer: [lrange $high_nets 0 4]"

# keep-out and channels at the top
if {$level eq "top"} {
  set planned [setting TOP_KEEPOUT_UM]
  result [expr {$planned >= $keepout_um}] keepout_setting \
    "flow keeps out $planned um against the required $keepout_um um"
  set inside {}
  foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances in the keep-out: [lrange $inside 0 5]"
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[routing_level [$box getTechLayer]] <= $keep_level && [in_keepout $box]} {
          lappend keepout_shapes "[$bterm getName] pin"
        }
      }
    }
  }
  result [expr {[llength $keepout_shapes] == 0}] keepout_shapes \
    "[llength $keepout_shapes] shapes on M1 to M7 in the keep-out: [lrange [lsort -unique $keepout_shapes] 0 5]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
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
  # the floorplan makes the width exactly twice the height, so only a
  # database unit of rounding is allowed
  set ratio [expr {$die_x2 / $die_y2}]
  set excess [expr {[$die dx] - 2 * [$die dy]}]
  result [expr {abs($excess) <= 1}] outline \
    "die [format %.3f $die_x2] x [format %.3f $die_y2] um, ratio [format %.4f $ratio]"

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
  result [expr {$widest <= $channel_limit_um}] channels \
    "widest channel between partitions [format %.2f $widest] um (limit [format %g $channel_limit_um])"
  set mirrored_wrong {}
  foreach a $boxes {
    lassign $a x1 y1 x2 y2 orient name
    set north [expr {($y1 + $y2) / 2 > $die_y2 / 2}]
    if {$north && $orient ne "MX" || !$north && $orient ne "R0"} {
      lappend mirrored_wrong "$name $orient"
    }
  }
  result [expr {[llength $mirrored_wrong] == 0}] partition_orientation "north row MX, south row R0: $mirrored_wrong"

  # each copy's lane pins face its own trunk, and its phase, cfg and bist
  # pins the middle channel
  set facing_wrong {}
  set facing_count 0
  foreach a $boxes {
    lassign $a x1 y1 x2 y2 orient name
    set north [expr {($y1 + $y2) / 2 > $die_y2 / 2}]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match lane_* $pin]} {
        set want [expr {$north ? "N" : "S"}]
      } elseif {[regexp {^(phase|cfg|bist)_} $pin]} {
        set want [expr {$north ? "S" : "N"}]
      } else {
        continue
      }
      incr facing_count
      set box [$iterm getBBox]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set distances [list [list S [expr {$y - $y1}]] [list N [expr {$y2 - $y}]] [list W [expr {$x - $x1}]] [list E [expr {$x2 - $x}]]]
      set edge [lindex [lsort -real -index 1 $distances] 0 0]
      if {$edge ne $want} {
        lappend facing_wrong "[string map {\\ {}} $name]/$pin on $edge"
      }
    }
  }
  result [expr {$facing_count > 0 && [llength $facing_wrong] == 0}] partition_pins \
    "[llength $facing_wrong] of $facing_count lane, phase, cfg and bist pins off their side: [lrange $facing_wrong 0 5]"
}

puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
  exit 1
}
