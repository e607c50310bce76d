source flow/top_load.tcl

read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}

# partition abstract
# the global router also takes the capacity of the layer above each
# obstruction of a block master, so the abstract's M6 cover left the top no M7
# over the partitions. The cover is left out of the abstract read here, and
# its rectangles are kept in the database for the macro stage, which puts
# them back as obstructions of the top
set tech [ord::get_db_tech]
set file [open $::env(TOP_PART_LEF)]
set lines [split [read $file] \n]
close $file

set start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$start < 0} {
  error "$::env(TOP_PART_LEF) has no OBS section"
}
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$end < 0 || [lsearch -start $end -regexp $lines {^\s*OBS\s*$}] >= 0} {
  error "$::env(TOP_PART_LEF) has no single closed OBS section"
}

set groups {}
for {set i [expr {$start + 1}]} {$i < $end} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[dict exists $groups $layer]} {
      error "$::env(TOP_PART_LEF) lists the obstruction of $layer twice"
    }
  } elseif {![info exists layer]} {
    error "$::env(TOP_PART_LEF) has an obstruction without a layer: $line"
  }
  dict lappend groups $layer $i
}

set cover_layer ""
set cover_level 0
foreach layer [dict keys $groups] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "$::env(TOP_PART_LEF) obstructs $layer, which the kit does not have"
  }
  if {[$tech_layer getRoutingLevel] > $cover_level} {
    set cover_layer $layer
    set cover_level [$tech_layer getRoutingLevel]
  }
}
if {$cover_layer eq ""} {
  error "$::env(TOP_PART_LEF) obstructs no routing layer"
}

set cover_rects {}
foreach i [lrange [dict get $groups $cover_layer] 1 end] {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} [lindex $lines $i] -> x1 y1 x2 y2]} {
    error "$::env(TOP_PART_LEF) covers $cover_layer with a shape other than a rectangle: [lindex $lines $i]"
  }
  lappend cover_rects $x1 $y1 $x2 $y2
}
if {[llength $cover_rects] == 0} {
  error "$::env(TOP_PART_LEF) gives $cover_layer no rectangle"
}

foreach i [lsort -integer -decreasing [dict get $groups $cover_layer]] {
  set lines [lreplace $lines $i $i]
}
set abstract $out/${part}_abstract.lef
set file [open $abstract w]
puts -nonewline $file [join $lines \n]
close $file
read_lef $abstract
read_verilog $out/1_synth.v
link_design $top
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
odb::dbStringProperty_create $block part_cover [concat $cover_layer $cover_rects]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [um [$site getHeight]]

# partition outline from its abstract
set part_master [$db findMaster $part]
if {$part_master eq "NULL"} {
  error "no $part in $::env(TOP_PART_LEF)"
}
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

set parts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part} {
    incr parts
  }
}
if {$parts != 8} {
  error "expected eight $part instances, found $parts"
}

# outline
# two rows of four partitions with their channels, framed by the strips; the
# die is exactly twice as wide as tall, and whichever side is short of that
# widens a strip (the east one, or the south one), never a channel
set column_channel $::env(TOP_COLUMN_CHANNEL_UM)
set row_channel $::env(TOP_ROW_CHANNEL_UM)
set west $::env(TOP_WEST_UM)
set east $::env(TOP_EAST_UM)
set east_least $east
set north $::env(TOP_NORTH_UM)
set south $::env(TOP_SOUTH_UM)
set margin $::env(TOP_MARGIN_UM)

set array_width [expr {4 * $part_width + 3 * $column_channel}]
set array_height [expr {2 * $part_height + $row_channel}]
set least_width [expr {$west + $array_width + $east}]
set least_height [expr {$north + $array_height + $south}]

# the height is a whole number of row pairs, so the width is on the site grid too
set step [expr {2 * $row_height}]
set die_height [expr {ceil(max($least_height, $least_width / 2.0) / $step - 1e-9) * $step}]
set die_width [expr {2 * $die_height}]
set south [expr {$south + $die_height - $least_height}]
set east [expr {$east + $die_width - $least_width}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

foreach {name value} [list \
    part_width $part_width part_height $part_height \
    column_channel $column_channel row_channel $row_channel \
    west $west east $east east_least $east_least north $north south $south] {
  odb::dbDoubleProperty_create $block $name $value
}

set lines [list \
  [format "die_um %.3f x %.3f" $die_width $die_height] \
  [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]] \
  [format "partition_um %.3f x %.3f" $part_width $part_height] \
  [format "channels_um %.3f columns %.3f rows" $column_channel $row_channel] \
  [format "strips_um %.3f west %.3f east %.3f north %.3f south" $west $east $north $south]]
puts [join $lines \n]
set file [open $out/reports/2_1_floorplan.txt w]
puts $file [join $lines \n]
close $file

save_stage 2_1_floorplan
