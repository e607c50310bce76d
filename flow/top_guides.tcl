# The global route's guides, as each session reads them, are written to the
# database again on top of those that it holds: in run top-final-12 the
# database went from 535,684 guides after the first round's route to
# 10,166,389 after the third round's functional session, 231,155 of them
# distinct, and the fourth round's capture session ran out of memory at
# 37 GB. Each session drops a guide that repeats another of its net before
# it saves.
proc drop_repeated_guides {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set key [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
      # the box is a copy that the caller owns: 20 million of them filled
      # 40 GB in the finishing stage of top-final-12
      odb::delete_Rect $box
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
        incr dropped
      } else {
        dict set seen $key 1
      }
    }
  }
  return $dropped
}

# M7 beside and over the partition covers' edges
# In run top-final-17 the second ECO round's repair sent net12894 down M7
# over g_part[2] to M6 in the gcell column that holds that cover's east
# edge, and the detailed router dropped its via on the track 49 nm inside
# the edge, over the cover: 64 passes and two retries left the short, and
# so did a twin of its guides in the next column outward. A via's M6 shape
# must keep the wide-metal spacing of the kit's table from a cover (72 nm,
# where the macro stage allows for the 32 nm of a narrow wire), so no M7
# track of that gcell column can take a via there. Each routing session
# therefore closes, over a cover's height, the M7 tracks within that
# spacing of its edges that the macro stage left open, and, where the part
# of an edge gcell column outside the cover holds no track whose via
# clears the cover, the M7 tracks of that column over the cover. The
# detailed router has kept clear of closed tracks in every route since the
# macro stage began to close them. Gives the tracks closed and the signal
# nets with an M7 guide over them, whose wires the caller routes again; an
# edge where a clock net has such a guide is left as it is and counted.
proc close_cover_edge_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set property [odb::dbStringProperty_find $block part_cover]
  set grid [$block getGCellGrid]
  if {$property eq "NULL" || $grid eq "NULL"} {
    error "the database has no part_cover or no gcell grid"
  }
  set layer [$tech findLayer [lindex [$property getValue] 0]]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]

  # how far a via's shape on the cover layer reaches from the via's centre
  set reach 0
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $layer && [$via getTopLayer] eq $above} {
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set reach [expr {max($reach, -[$box xMin], [$box xMax])}]
        }
      }
    }
  }
  if {$reach == 0} {
    error "no via joins [$layer getName] to [$above getName]"
  }
  set half_width [expr {[$above getWidth] / 2}]
  set tracks [[$block findTrackGrid $above] getGridX]
  set columns [$grid getGridX]

  # the covers are the cover layer's obstructions inside a partition; the
  # layer above's obstructions are the tracks already closed
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend parts [$inst getBBox]
    }
  }
  set covers {}
  set shut {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $above} {
      dict set shut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    foreach part $parts {
      if {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax] &&
          [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax]} {
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {$reach + [$layer getSpacing [$box getDX] [$box getDY]]}]]
      }
    }
  }

  # the zones to close, as open x intervals of track centres and the
  # cover's rows
  set zones {}
  foreach cover $covers {
    lassign $cover x_low y_low x_high y_high clear
    set west 0
    set east 0
    for {set i 0} {$i < [llength $columns]} {incr i} {
      if {[lindex $columns $i] <= $x_low} {
        set west $i
      }
      if {[lindex $columns $i] <= $x_high} {
        set east $i
      }
    }
    set west_start [lindex $columns $west]
    set east_start [lindex $columns $east]
    set east_end [expr {$east + 1 < [llength $columns] ? [lindex $columns [expr {$east + 1}]] : [[$block getDieArea] xMax]}]
    set west_open 0
    set east_open 0
    foreach x $tracks {
      if {$x >= $west_start && $x <= $x_low - $clear} {
        incr west_open
      }
      if {$x >= $x_high + $clear && $x < $east_end} {
        incr east_open
      }
    }
    set inner [expr {$west_open == 0 && $x_low > $west_start ? [lindex $columns [expr {$west + 1}]] : $x_low + $reach}]
    lappend zones [list [expr {$x_low - $clear}] [expr {min($inner, $x_high)}] $y_low $y_high]
    set inner [expr {$east_open == 0 && $x_high > $east_start ? $east_start - 1 : $x_high - $reach}]
    lappend zones [list [expr {max($inner, $x_low)}] [expr {$x_high + $clear}] $y_low $y_high]
  }

  # the nets with a guide on the layer above over a zone
  set users {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $above} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::delete_Rect $box
      for {set i 0} {$i < [llength $zones]} {incr i} {
        lassign [lindex $zones $i] start end low high
        if {$x1 < $end && $x2 > $start && $y1 < $high && $y2 > $low} {
          dict lappend users $i $net
        }
      }
    }
  }

  set closed 0
  set nets {}
  set clocked 0
  for {set i 0} {$i < [llength $zones]} {incr i} {
    lassign [lindex $zones $i] start end low high
    set zone_nets [expr {[dict exists $users $i] ? [lsort -unique [dict get $users $i]] : {}}]
    set clock 0
    foreach net $zone_nets {
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      incr clocked
      continue
    }
    set added 0
    foreach x $tracks {
      if {$x <= $start || $x >= $end} {
        continue
      }
      set rect [list [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high]
      if {![dict exists $shut $rect]} {
        odb::dbObstruction_create $block $above {*}$rect
        dict set shut $rect 1
        incr added
      }
    }
    # nets over a zone that was closed before keep their wires
    if {$added > 0} {
      incr closed $added
      foreach net $zone_nets {
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
  }
  return [list $closed [dict keys $nets] $clocked]
}
