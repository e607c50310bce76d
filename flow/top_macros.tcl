source flow/top_load.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# partitions by index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part} {
    continue
  }
  if {![regexp {g_part\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  dict set parts $index $inst
}
if {[lsort -integer [dict keys $parts]] ne {0 1 2 3 4 5 6 7}} {
  error "partitions found: [dict keys $parts]"
}

# two rows of four, west to east; the north row is mirrored about x so that
# both rows face the middle channel with their north edge and their own trunk
# with the lane edge
# the origins keep the partitions' M5 pins on the top's M5 tracks and the
# top's M7 tracks in step over them, so x is a multiple of both pitches
set m5_pitch [[$tech findLayer M5] getPitch]
set m7_pitch [[$tech findLayer M7] getPitch]
set common $m5_pitch
while {$common % $m7_pitch} {
  incr common $m5_pitch
}
set x_grid [um $common]

# rows of the top stay whole beside the partitions, so their edges sit on the
# row grid, and the middle channel rounds down to stay within its width
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y [um [[$block getCoreArea] yMin]]
set height [plan part_height]
set column_step [expr {round(([plan part_width] + [plan column_channel]) / $x_grid) * $x_grid}]
set west_x [expr {round([plan west] / $x_grid) * $x_grid}]
set south_y [expr {$core_y + round(([plan south] - $core_y) / $row_height) * $row_height}]
set north_y [expr {$core_y + floor(($south_y + $height + [plan row_channel] - $core_y) / $row_height) * $row_height}]
dict for {index inst} $parts {
  set x [expr {$west_x + ($index % 4) * $column_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# keep-out for the process and temperature monitor: no cells, no M1 to M7
set keepout $::env(TOP_KEEPOUT_UM)
set x1 [dbu [expr {$die_width - $keepout}]]
set y1 [dbu [expr {$die_height - $keepout}]]
set x2 [$die xMax]
set y2 [$die yMax]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] $x1 $y1 $x2 $y2
}

# partition cover
# the rectangles that the floorplan stage took out of the abstract, on the
# same layer over every copy
set cover [odb::dbStringProperty_find $block part_cover]
if {$cover eq "NULL"} {
  error "the floorplan stage left no part_cover"
}
set cover_rects [lassign [$cover getValue] cover_name]
set cover_layer [$tech findLayer $cover_name]
set drawn_covers {}
dict for {index inst} $parts {
  set box [$inst getBBox]
  foreach {x_low y_low x_high y_high} $cover_rects {
    switch [$inst getOrient] {
      R0 {
        set rect [list [expr {[$box xMin] + [dbu $x_low]}] [expr {[$box yMin] + [dbu $y_low]}] \
          [expr {[$box xMin] + [dbu $x_high]}] [expr {[$box yMin] + [dbu $y_high]}]]
      }
      MX {
        set rect [list [expr {[$box xMin] + [dbu $x_low]}] [expr {[$box yMax] - [dbu $y_high]}] \
          [expr {[$box xMin] + [dbu $x_high]}] [expr {[$box yMax] - [dbu $y_low]}]]
      }
      default {
        error "[$inst getName] has orientation [$inst getOrient], which the cover does not handle"
      }
    }
    odb::dbObstruction_create $block $cover_layer {*}$rect
    lappend drawn_covers $rect
  }
}

# M7 tracks beside a cover's edge
# A via from M7 down on a track this close to a cover edge overlaps the cover
# or comes within spacing of it. In runs top-final-14 and 15 the router put
# one on the track 15 nm east of g_part[2]'s cover and never moved it, even
# with the net routed again, so these tracks are closed over the cover's
# height.
set above [$tech findRoutingLayer [expr {[$cover_layer getRoutingLevel] + 1}]]
set via_reach 0
foreach via [$tech getVias] {
  if {[$via getBottomLayer] ne $cover_layer || [$via getTopLayer] ne $above} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cover_layer} {
      set via_reach [expr {max($via_reach, -[$box xMin], [$box xMax])}]
    }
  }
}
if {$via_reach == 0} {
  error "no via joins [$cover_layer getName] to [$above getName]"
}
set edge_reach [expr {$via_reach + [$cover_layer getSpacing]}]
set half_width [expr {[$above getWidth] / 2}]
set tracks [[$block findTrackGrid $above] getGridX]
set closed 0
foreach rect $drawn_covers {
  lassign $rect x_low y_low x_high y_high
  foreach x $tracks {
    if {($x > $x_low - $edge_reach && $x < $x_low + $via_reach) ||
        ($x > $x_high - $via_reach && $x < $x_high + $edge_reach)} {
      odb::dbObstruction_create $block $above [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high
      incr closed
    }
  }
}
puts "closed $closed [$above getName] tracks beside the partition covers"

# rows around the partitions and the keep-out
# rows that reach into the keep-out are cut short at its west edge, with the
# partitions' halo
set halo $::env(TOP_PART_HALO_UM)
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($x1 - [dbu $halo] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

tapcell \
  -distance $::env(TOP_TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# strips and channels as placed
set west_edge [um [[[dict get $parts 0] getBBox] xMin]]
set east_edge [um [[[dict get $parts 3] getBBox] xMax]]
set south_edge [um [[[dict get $parts 0] getBBox] yMin]]
set middle_south [um [[[dict get $parts 0] getBBox] yMax]]
set middle_north [um [[[dict get $parts 4] getBBox] yMin]]
set north_edge [um [[[dict get $parts 4] getBBox] yMax]]
set strips [dict create \
  west $west_edge east [expr {$die_width - $east_edge}] \
  south $south_edge north [expr {$die_height - $north_edge}] \
  column_channel [expr {[um [[[dict get $parts 1] getBBox] xMin]] - [um [[[dict get $parts 0] getBBox] xMax]]}] \
  row_channel [expr {$middle_north - $middle_south}]]
if {[dict get $strips east] < [plan east_least]} {
  error "east strip [dict get $strips east] um is narrower than [plan east_least] um"
}
if {[dict get $strips row_channel] > [plan row_channel] + 1e-6} {
  error "middle channel [dict get $strips row_channel] um is wider than [plan row_channel] um"
}

set file [open $out/reports/2_2_macros.txt w]
dict for {index inst} $parts {
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {name value} $strips {
  puts $file [format "%s_um %.3f" $name $value]
}
puts $file [format "keepout %.3f %.3f %.3f %.3f" [um $x1] [um $y1] [um $x2] [um $y2]]
puts $file "cover_layer $cover_name"
puts $file "cover_rects_per_partition [expr {[llength $cover_rects] / 4}]"
close $file

save_stage 2_2_macros
