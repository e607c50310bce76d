source flow/top_load.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set margin $::env(TOP_MARGIN_UM)

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# names spread evenly from start to end along an edge, on the layer's tracks;
# side is west, east or south
proc spread {names side start end layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [um [$layer getPitch]]
  set width [um [$layer getWidth]]
  set length [expr {4 * $width}]
  set die [$block getDieArea]
  if {$side eq "south"} {
    set offset [um [lindex [$grid getGridX] 0]]
  } else {
    set offset [um [lindex [$grid getGridY] 0]]
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $side edge between $start and $end"
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      west {
        set location [list 0 $along]
        set size [list $length $width]
      }
      east {
        set location [list [um [$die xMax]] $along]
        set size [list $length $width]
      }
      south {
        set location [list $along 0]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc lanes {prefix first last} {
  set names {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "${prefix}\[[expr {32 * $lane + $bit}]\]"
    }
  }
  return $names
}

set horizontal $::env(TOP_PIN_LAYER_H)
set vertical $::env(TOP_PIN_LAYER_V)

# partition rows, for the split of the stream pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part && [regexp {g_part\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set parts $index [$inst getBBox]
  }
}
set middle_y [um [expr {([[dict get $parts 0] yMax] + [[dict get $parts 4] yMin]) / 2}]]
set gap 2.0

# west edge: stream in, lanes 0 to 3 toward the south trunk and 4 to 7 toward
# the north trunk, valid between them
spread [lanes s_axis_iq_tdata 0 3] west $margin [expr {$middle_y - $gap}] $horizontal
spread [ports s_axis_iq_tvalid] west [expr {$middle_y - $gap}] [expr {$middle_y + $gap}] $horizontal
spread [lanes s_axis_iq_tdata 4 7] west [expr {$middle_y + $gap}] [expr {$die_height - $margin}] $horizontal

# east edge below the keep-out: stream out in the same order
set east_top [expr {$die_height - $::env(TOP_KEEPOUT_UM) - $gap}]
set east_middle [expr {($margin + $east_top) / 2}]
spread [lanes m_axis_iq_tdata 0 3] east $margin [expr {$east_middle - $gap}] $horizontal
spread [ports m_axis_iq_tvalid] east [expr {$east_middle - $gap}] [expr {$east_middle + $gap}] $horizontal
spread [lanes m_axis_iq_tdata 4 7] east [expr {$east_middle + $gap}] $east_top $horizontal

# south edge: the core clock below the middle of the partition array, the
# register interface to its west and the TAP and scan ports to its east
set clock_x [um [expr {([[dict get $parts 0] xMin] + [[dict get $parts 3] xMax]) / 2}]]
spread [ports clk] south [expr {$clock_x - $gap}] [expr {$clock_x + $gap}] $vertical
set west_ports [concat [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
  [ports s_axil_ar*] [ports s_axil_r*] [ports aclk] [ports aresetn]]
set east_ports [concat [ports rst_n] [ports tck] [ports tms] [ports tdi] [ports trst_n] \
  [ports tdo] [ports tdo_oe] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]
spread $west_ports south [expr {$margin + 10}] [expr {$clock_x - $gap}] $vertical
spread $east_ports south [expr {$clock_x + $gap}] [expr {$die_width - $margin - 10}] $vertical

# every signal port is placed, exactly once
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      incr placed
    }
  }
  if {$placed != 1} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without one place: $unplaced"
}

set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend lines [format "%s %s %.3f %.3f" [$bterm getName] [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set file [open $out/reports/2_3_pins.txt w]
puts $file [join [lsort -dictionary $lines] \n]
close $file

save_stage 2_3_pins
