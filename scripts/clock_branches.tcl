set corner $::env(CLOCK_BRANCH_CORNER)
set part $::env(CLOCK_BRANCH_PART)
set data $::env(CLOCK_BRANCH_DATA)
set passed 0
set failed 0

proc result {ok item text} {
  if {$ok} {
    puts "PASS $item/$::corner: $text"
    incr ::passed
  } else {
    puts "FAIL $item/$::corner: $text"
    incr ::failed
  }
}

proc finish {} {
  puts "clock branches $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc sample {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# inputs
set libs [concat $::env(CLOCK_BRANCH_LIBS) $::env(CLOCK_BRANCH_PART_LIB)]
set files [concat $libs $::env(CLOCK_BRANCH_ODB) $::env(CLOCK_BRANCH_SPEF) $::env(CLOCK_BRANCH_SDC)]
set missing {}
foreach file $files {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(CLOCK_BRANCH_LIBS)] == 0} {
  lappend missing "the kit's Liberty for $corner"
}
if {[llength $::env(CLOCK_BRANCH_PART_LIB)] == 0} {
  lappend missing "the partition's view for $corner"
}
result [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $files] files"}]
if {[llength $missing]} {
  finish
}

# design
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CLOCK_BRANCH_ODB)
read_spef $::env(CLOCK_BRANCH_SPEF)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# the port budgets do not move the clocks, so the constraints are read as
# before the tree, without measuring its arrivals
source /opt/signoff/sdc.tcl
set ::clock_tree_built 0
if {[catch {read_sdc $::env(CLOCK_BRANCH_SDC)} message]} {
  result 0 constraints $message
  finish
}
set_propagated_clock [all_clocks]

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  result 0 tree "the design has no clk port"
  finish
}

# partitions and their view
set part_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part} {
    lappend part_insts $inst
  }
}
if {[llength $part_insts] == 0} {
  result 0 tree "no instance of $part"
  finish
}

# the partition's insertion to its registers, from the clock tree paths that
# its view gives its clk pin (rising edge)
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1\s*ns"?} $text]} {
    set scale 1000.0
  }
  set start [lindex [regexp -indices -inline {pin\s*\(\s*"?clk"?\s*\)} $text] 0 0]
  if {$start eq ""} {
    return ""
  }
  set found {}
  foreach side {min max} {
    set arc [string first ${side}_clock_tree_path $text $start]
    if {$arc < 0 ||
        ![regexp -start $arc {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> value]} {
      return ""
    }
    dict set found $side [expr {$value * $scale}]
  }
  return $found
}
set view [view_insertion $::env(CLOCK_BRANCH_PART_LIB)]
result [expr {$view ne ""}] view [expr {$view eq "" ? "$::env(CLOCK_BRANCH_PART_LIB) gives clk no clock tree path" :
  [format "partition insertion %.1f to %.1f ps from %s" [dict get $view min] [dict get $view max] \
    [file tail $::env(CLOCK_BRANCH_PART_LIB)]]}]
if {$view eq ""} {
  finish
}

# strips
# as the tree stage draws them, from the partitions' outlines; the south strip
# also holds the south trunk, the band of lane registers within the halo and
# band below the south row
set boxes [lmap inst $part_insts {$inst getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set middle_low [lindex [lsort -integer -unique [lmap box $boxes {$box yMax}]] 0]
set middle_high [lindex [lsort -integer -unique [lmap box $boxes {$box yMin}]] end]
set trunk_low [expr {$south_edge - round(($::env(CLOCK_BRANCH_HALO_UM) + $::env(CLOCK_BRANCH_BAND_UM)) * $dbu_per_um)}]

proc region_of {x y} {
  global west_edge east_edge south_edge north_edge middle_low middle_high
  if {$x < $west_edge} {
    return west
  } elseif {$x > $east_edge} {
    return east
  } elseif {$y < $south_edge} {
    return south
  } elseif {$y > $north_edge} {
    return north
  } elseif {$y >= $middle_low && $y <= $middle_high} {
    return middle
  } elseif {$y < $middle_low} {
    return [expr {$y - $south_edge < $middle_low - $y ? "south" : "middle"}]
  }
  return [expr {$y - $middle_high < $north_edge - $y ? "middle" : "north"}]
}

proc branch_of {region y} {
  if {$region ne "south"} {
    return $region
  }
  return [expr {$y >= $::trunk_low ? "south_trunk" : "south_strip"}]
}

# routed wire
# a route may end on a patch beside a pin rather than on its shape, so a pin
# with no wire point on it takes the nearest point within 0.5 um
set reach [expr {round(0.5 * $dbu_per_um)}]

proc pin_points {nodes term} {
  set box [$term getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set inside {}
  set best ""
  foreach node $nodes {
    lassign $node x y
    set gap [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$gap == 0} {
      lappend inside $node
    } elseif {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $node
    }
  }
  if {[llength $inside] == 0 && $best ne "" && $best <= $::reach} {
    lappend inside $nearest
  }
  return $inside
}

proc link {from to length} {
  upvar links links
  dict lappend links $from [list $to $length]
  dict lappend links $to [list $from $length]
}

set net_lengths {}
proc net_lengths {net} {
  global net_lengths
  set name [$net getName]
  if {[dict exists $net_lengths $name]} {
    return [dict get $net_lengths $name]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set net_lengths $name ""
    return ""
  }

  set links {}
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set layer [[$path cget -layer] getName]
    set from [list [odb::Point_getX $point] [odb::Point_getY $point] $layer]
    dict lappend links $from
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next [[$shape cget -layer] getName]
      set to [list [odb::Point_getX $point] [odb::Point_getY $point] $next]
      if {[odb::dbShape_isVia [$shape cget -shape]]} {
        link $from $to 0
      } elseif {$to ne $from} {
        lappend segments [list $from $to]
      }
      dict lappend links $to
      set from $to
    }
  }

  # a path may start in the middle of another's segment, so each segment is
  # cut at every point of its layer that lies on it
  set nodes [dict keys $links]
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    set stops [list [list 0 $from] [list [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $to]]
    foreach node $nodes {
      lassign $node x y on
      if {$on eq $layer && $node ne $from && $node ne $to &&
          (($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
           ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)))} {
        lappend stops [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set stops [lsort -integer -index 0 $stops]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [lindex $stops [expr {$i - 1}]] here near
      lassign [lindex $stops $i] there far
      link $near $far [expr {$there - $here}]
    }
  }

  # the router reaches a pin at several points and goes on from any of them,
  # so the points on a pin are joined through the pin
  set terms [concat [$net getBTerms] [$net getITerms]]
  foreach term $terms {
    set key "pin [$term getId] [$term getObjectType]"
    foreach node [pin_points $nodes $term] {
      link $key $node 0
    }
  }

  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  set start "pin [$driver getId] [$driver getObjectType]"
  set lengths {}
  if {[dict exists $links $start]} {
    set distance [dict create $start 0]
    set queue [list $start]
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set here [dict get $distance $node]
      foreach edge [dict get $links $node] {
        lassign $edge to length
        set there [expr {$here + $length}]
        if {![dict exists $distance $to] || $there < [dict get $distance $to]} {
          dict set distance $to $there
          lappend queue $to
        }
      }
    }
    foreach iterm [$net getITerms] {
      set key "pin [$iterm getId] [$iterm getObjectType]"
      if {[$iterm isInputSignal] && [dict exists $distance $key]} {
        dict set lengths [$iterm getId] [expr {double([dict get $distance $key]) / $::dbu_per_um}]
      }
    }
  }
  dict set net_lengths $name $lengths
  return $lengths
}

# routed length from a net's driver to one load, or -1 with the problem noted
set wire_problems {}
proc wire_to {iterm} {
  set net [$iterm getNet]
  set lengths [net_lengths $net]
  if {[dict exists $lengths [$iterm getId]]} {
    return [dict get $lengths [$iterm getId]]
  }
  set label "[$net getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$net getWire] eq "NULL"} {
    set label "[$net getName] (not routed)"
  }
  dict set ::wire_problems $label 1
  return -1
}

# tree paths
# a hop is {net instance master length}, the wire on a net up to a cell's
# input and that cell; the hops from the clk port are kept by net, since the
# sinks share most of them
set hops_to_net {}
set tree_nets {}
proc hops_to {net} {
  global hops_to_net
  set name [$net getName]
  if {[dict exists $hops_to_net $name]} {
    return [dict get $hops_to_net $name]
  }
  dict set ::tree_nets $name $net
  if {[llength [$net getBTerms]]} {
    if {[lsearch -exact [$net getBTerms] $::clock_port] < 0} {
      error "$name comes from another port than clk"
    }
    dict set hops_to_net $name {}
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set input [$inst findITerm A]
  } else {
    error "the clk path passes [$inst getName] ($master)"
  }
  set hops [concat [hops_to [$input getNet]] \
    [list [list [[$input getNet] getName] [$inst getName] $master [wire_to $input]]]]
  dict set hops_to_net $name $hops
  return $hops
}

# arrivals
# sign-off's clock arrival takes each register's active edge, midway between its
# early and late arrival, and leaves clock gates and the partitions out
set latencies [::clock_arrival::latencies [list $part]]
set measured {}
foreach pins [dict values $latencies] {
  foreach pin [dict keys $pins] {
    dict set measured $pin 1
  }
}
set untimed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $measured $pin] && [sta::pin_sim_logic_value $pin] ni {0 1} &&
      [[[$pin instance] cell] name] ne $part} {
    lappend untimed [get_full_name $pin]
  }
}
result [expr {[llength $untimed] == 0}] clocked \
  "[llength $untimed] register clock pins toggle without a clock edge[sample $untimed]"
if {![dict exists $latencies clk]} {
  result 0 tree "no register takes clk"
  finish
}

# sinks
# the branch of a sink is the strip whose region net its path passes, else
# the strip where it stands; its group is the branch and its nearest clock gate
set records {}
set tree_problems {}
set cells_on_tree {}
proc add_sink {branch iterm arrival} {
  global records tree_problems
  if {[catch {hops_to [$iterm getNet]} hops]} {
    dict set tree_problems $hops 1
    return
  }
  set last [wire_to $iterm]
  lassign [[$iterm getInst] getLocation] x y
  set region [region_of $x $y]
  set gate -
  set tokens {}
  set total $last
  foreach hop $hops {
    lassign $hop net inst master length
    dict set ::cells_on_tree $inst $master
    if {[string match ICG* $master]} {
      set gate $inst
    }
    if {$branch eq "" && [regexp {^clknet_region_([a-z]+)$} $net -> name]} {
      set branch $name
    }
    lappend tokens [format %.2f $length] $inst $master
    set total [expr {$length < 0 || $total < 0 ? -1 : $total + $length}]
  }
  lappend tokens [format %.2f $last]
  if {$branch eq ""} {
    set branch $region
  }
  set branch [branch_of $branch $y]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend records [join [list sink $branch $gate [branch_of $region $y] $pin \
    [format %.3f [expr {double($x) / $::dbu_per_um}]] [format %.3f [expr {double($y) / $::dbu_per_um}]] \
    [format %.2f $arrival] [format %.2f $total] $tokens] \t]
}

dict for {pin corners} [dict get $latencies clk] {
  set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
  add_sink "" [sta::sta_to_db_pin $pin] $arrival
}

set unclocked {}
foreach inst $part_insts {
  set iterm [$inst findITerm clk]
  set times {}
  if {$iterm ne "NULL"} {
    set pin [sta::find_pin [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
  if {![dict exists $times clk]} {
    lappend unclocked [$inst getName]
    continue
  }
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
  add_sink partition $iterm $arrival
}
result [expr {[llength $unclocked] == 0}] partitions \
  "[expr {[llength $part_insts] - [llength $unclocked]}] of [llength $part_insts] clk pins reached[sample $unclocked]"

result [expr {[dict size $tree_problems] == 0}] tree \
  "[llength $records] sinks traced to the clk port, [dict size $tree_problems] paths broken[sample [dict keys $tree_problems]]"

# timing views and parasitics of every cell and net on the tree
set masters [dict create $part 1]
dict for {inst master} $cells_on_tree {
  dict set masters $master 1
}
set unlinked {}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unlinked $master
  }
}
result [expr {[llength $unlinked] == 0}] link \
  "[dict size $cells_on_tree] tree cells of [dict size $masters] masters, [llength $unlinked] without a timing view[sample $unlinked]"

set drivers {}
dict for {name net} $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $name
  } else {
    dict set drivers [[lindex [$net getBTerms] 0] getName] $name
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $drivers $name]} {
    lappend unannotated [dict get $drivers $name]
  }
}
result [expr {[llength $unannotated] == 0}] annotation \
  "[dict size $tree_nets] tree nets, [llength $unannotated] without parasitics[sample $unannotated]"

result [expr {[dict size $wire_problems] == 0}] wire \
  "[dict size $tree_nets] tree nets, [dict size $wire_problems] without a routed path to a load[sample [dict keys $wire_problems]]"

# branches
set found {}
foreach record $records {
  dict incr found [lindex [split $record \t] 1]
}
set empty {}
foreach branch {west east north south_trunk middle south_strip partition} {
  if {![dict exists $found $branch]} {
    lappend empty $branch
  }
}
result [expr {[llength $empty] == 0}] branches \
  "[join [lmap {name count} $found {string cat "$name $count"}] {, }][expr {[llength $empty] ? "; no sink in [join $empty {, }]" : ""}]"

# records
set channel [open $data w]
puts $channel [join [list corner $corner $::env(CLOCK_BRANCH_ODB) $::env(CLOCK_BRANCH_SPEF)] \t]
puts $channel [join [list view [dict get $view min] [dict get $view max] $::env(CLOCK_BRANCH_PART_LIB)] \t]
foreach record $records {
  puts $channel $record
}
puts $channel [join [list end [llength $records]] \t]
close $channel

finish
