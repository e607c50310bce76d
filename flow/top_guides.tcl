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

# M7 guides beside the partition covers
# The global router counts a gcell that a cover's edge cuts as open on the
# cover layer. In run top-final-17 the second ECO round's repair sent
# net12894 down M7 over g_part[2] to M6 in the gcell that holds that cover's
# east edge, where 67 nm of M6 lies outside the cover and the one M7 track
# there is closed by the macro stage, so every via that the detailed router
# could place inside the guides overlapped the cover: 64 passes and two
# retries left the short. Where the part of such a gcell outside the cover
# holds no track of the layer above whose via clears the cover, a guide of
# a net on either layer in that gcell column over the cover's rows gets a
# twin in the next column outward, so that the detailed router can change
# layer there. Gives the guides added.
proc widen_cover_edge_guides {nets} {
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
  set clear [expr {$reach + [$layer getSpacing]}]
  set tracks [[$block findTrackGrid $above] getGridX]
  set columns [$grid getGridX]

  # the covers are the cover layer's obstructions inside a partition; each
  # closed column is given as its x span, its twin's and the cover's rows
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend parts [$inst getBBox]
    }
  }
  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set inside 0
    foreach part $parts {
      if {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax] &&
          [$box yMin] >= [$part yMin] && [$box yMax] <= [$part yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set west 0
    set east 0
    for {set i 0} {$i < [llength $columns]} {incr i} {
      if {[lindex $columns $i] <= [$box xMin]} {
        set west $i
      }
      if {[lindex $columns $i] <= [$box xMax]} {
        set east $i
      }
    }
    set west_open 0
    set east_open 0
    foreach x $tracks {
      if {$x >= [lindex $columns $west] && $x <= [$box xMin] - $clear} {
        incr west_open
      }
      if {$x >= [$box xMax] + $clear && $x < [lindex $columns [expr {$east + 1}]]} {
        incr east_open
      }
    }
    if {$west_open == 0 && [$box xMin] > [lindex $columns $west] && $west > 0} {
      lappend closed [list [lindex $columns $west] [lindex $columns [expr {$west + 1}]] \
        [lindex $columns [expr {$west - 1}]] [lindex $columns $west] [$box yMin] [$box yMax]]
    }
    if {$east_open == 0 && [$box xMax] > [lindex $columns $east] && $east + 2 < [llength $columns]} {
      lappend closed [list [lindex $columns $east] [lindex $columns [expr {$east + 1}]] \
        [lindex $columns [expr {$east + 1}]] [lindex $columns [expr {$east + 2}]] [$box yMin] [$box yMax]]
    }
  }

  set added 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set guide_layer [$guide getLayer]
      if {$guide_layer ne $layer && $guide_layer ne $above} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::delete_Rect $box
      foreach column $closed {
        lassign $column start end twin_start twin_end low high
        if {$x1 >= $start && $x2 <= $end && $y2 > $low && $y1 < $high} {
          set twin [odb::new_Rect $twin_start $y1 $twin_end $y2]
          odb::dbGuide_create $net $guide_layer $guide_layer $twin 0
          odb::delete_Rect $twin
          incr added
        }
      }
    }
  }
  return $added
}
