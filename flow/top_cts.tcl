source flow/top_corners.tcl
open_stage 4_1_stitch
read_mode_sdc $::env(TOP_CTS_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tag [lindex $::env(TOP_VT_TAG) 0]
set clock_net [[$block findBTerm clk] getNet]
set cells_before [llength [$block getInsts]]
set reports $out/reports

# partition clock pins
# the tree builder puts hardened blocks on a macro tree of their own with
# poor balance, so they leave the net here and get their own tree below
set part_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend part_pins $iterm
  }
}
if {[llength $part_pins] != 8} {
  error "clk reaches [llength $part_pins] partition pins"
}
foreach iterm $part_pins {
  $iterm disconnect
}

# regions
# the top's registers stand in strips around the partitions, which a single
# H-tree spans with branches 110 um long over a partition row (top-final-3:
# a buffer in the middle channel fed leaves in the south strip over 210 um of
# M4 and M5, 390 ps of slew); so each strip gets a tree of its own, fed from
# the port by a chain of buffers that keeps to the channels
set part_boxes [lmap iterm $part_pins {[$iterm getInst] getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $part_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $part_boxes {$box xMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $part_boxes {$box yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $part_boxes {$box yMax}]]
set row_tops [lsort -integer -unique [lmap box $part_boxes {$box yMax}]]
set row_bottoms [lsort -integer -unique [lmap box $part_boxes {$box yMin}]]
set middle_low [lindex $row_tops 0]
set middle_high [lindex $row_bottoms end]
set column_lefts [lsort -integer -unique [lmap box $part_boxes {$box xMin}]]
set column_rights [lsort -integer -unique [lmap box $part_boxes {$box xMax}]]
set center_x [expr {([lindex $column_rights 1] + [lindex $column_lefts 2]) / 2}]

# the strips that run the die's width (south, middle, north) are cut at the
# column channels into one region a column: a single tree over the south
# strip of top-final-12 reached its registers through 156 to 406 um of wire
# below a shared root, 92.7 ps apart at SS
proc column_of {x} {
  global column_rights
  set column 0
  foreach right [lrange $column_rights 0 end-1] {
    if {$x > $right} {
      incr column
    }
  }
  return $column
}

proc strip_of {x y} {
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

proc region_of {x y} {
  set strip [strip_of $x $y]
  if {$strip in {west east}} {
    return $strip
  }
  return ${strip}_[column_of $x]
}

# clock gates
# a gate whose registers lie in more than one region gets a copy for each
# further region, on the same clock, enable and test enable: in top-final-12
# one gate in the middle channel clocked 59 of its 123 registers in the south
# strip over 203 um of wire, and that branch moved 29 ps against the rest
# between SS and FF. Each gate then goes to the middle of its own registers,
# since the tree builder moves it there anyway once its region is chosen (in
# top-final-6 it took one 106 um from the south strip to the middle channel,
# and the south strip's tree fed it over a branch of 140 um)
set gates_split 0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set groups {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [region_of $x $y] $iterm
    }
  }
  set regions [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
  }}} [dict keys $groups]]
  set gates [list $inst [dict get $groups [lindex $regions 0]]]
  foreach region [lrange $regions 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block [$inst getName]_${region}_gclk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm [dict get $groups $region] {
      $iterm disconnect
      $iterm connect $output
    }
    lappend gates $copy [dict get $groups $region]
    incr gates_split
  }
  foreach {gate loads} $gates {
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $loads]
    if {$count > 0} {
      $gate setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
      $gate setPlacementStatus PLACED
      incr gates_moved
    }
  }
}
detailed_placement
puts "clock gates: $gates_split copies for further regions, $gates_moved moved to their registers"

set region_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend region_sinks [region_of $x $y] $iterm
  }
}

set feed_master [$db findMaster [lindex $::env(TOP_CTS_BUFFERS) end]]
set feed_step [dbu $::env(TOP_CTS_FEED_UM)]
proc feed_buffer {name input x y} {
  global block feed_master
  set buffer [odb::dbInst_create $block $feed_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# a buffer every feed step along the path's points, and the last at its end
proc feed_chain {name input points {last ""}} {
  global feed_step
  set net $input
  set index 0
  set travelled 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $travelled + $length > $feed_step} {
      set part [expr {double($feed_step - $travelled) / $length}]
      set x0 [expr {$x0 + ($x1 - $x0) * $part}]
      set y0 [expr {$y0 + ($y1 - $y0) * $part}]
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set net [feed_buffer feed_${name}_$index $net $x0 $y0]
      incr index
      set travelled 0
    }
    set travelled [expr {$travelled + $length}]
    set x0 $x1
    set y0 $y1
  }
  if {$last eq ""} {
    set last region_$name
  }
  return [feed_buffer $last $net $x0 $y0]
}

set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set lane_y [expr {([$core yMin] + $south_edge) / 2}]
set middle_y [expr {($middle_low + $middle_high) / 2}]
set entry [feed_chain entry $clock_net [list [list $port_x [$core yMin]] [list $port_x $lane_y]] feed_entry]
set hub [feed_chain hub $entry [list [list $port_x $lane_y] [list $center_x $lane_y] [list $center_x $middle_y]] feed_hub]
set region_roots {}
dict for {name iterms} $region_sinks {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $iterms]}]
  set y [expr {$y_sum / [llength $iterms]}]
  switch -glob $name {
    middle_* {
      set points [list [list $center_x $middle_y] [list $x $middle_y] [list $x $y]]
      set source $hub
    }
    north_* {
      set points [list [list $center_x $middle_y] [list $center_x $y] [list $x $y]]
      set source $hub
    }
    default {
      set points [list [list $port_x $lane_y] [list $x $lane_y] [list $x $y]]
      set source $entry
    }
  }
  set root [feed_chain $name $source $points]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $root
  }
  dict set region_roots $name $root
  puts "region $name: [llength $iterms] clock pins, root at [format %.1f [um $x]] [format %.1f [um $y]] um"
}

# register trees of clk, aclk and tck
# only the region nets, the clock gates' outputs and the other clocks' ports
# are roots, so that the feed chains get no tree of their own
set tree_roots [concat [lmap net [dict values $region_roots] {$net getName}] aclk tck]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $tree_roots \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  {*}$::env(TOP_CTS_OPTIONS) \
  -sink_clustering_enable \
  -repair_clock_nets

# mean arrival of each tree at a corner
set_propagated_clock [all_clocks]
proc means {corner} {
  set found {}
  estimate_parasitics -placement
  dict for {key values} [clock_arrivals] {
    lassign [split $key ,] name key_corner
    if {$key_corner eq $corner} {
      dict set found $name [mean $values]
    }
  }
  return $found
}

proc rounded {times} {
  return [dict map {name time} $times {format %.1f $time}]
}

set delay_master [$db findMaster $::env(TOP_CTS_DELAY_BUFFER)]
set delay_index 0
proc delay_stage {iterms} {
  global block delay_master delay_index
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_index]
  set output [odb::dbNet_create $block clknet_delay_$delay_index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delay_index
  return [list [$buffer findITerm A]]
}

set tolerance $::env(TOP_CTS_BALANCE_PS)
set stages [dict create part 0 clk 0 aclk 0 tck 0]

set before_balance [means slow]
puts "unbalanced: [rounded $before_balance]"

# clock slew
# a register guided to its pin can sit far from the rest of its leaf
# cluster (up to 300 ps of slew at the slow corner); such registers get a
# buffer beside them, fed from the leaf's input so that they keep the leaf's
# arrival (fed from the leaf's output, the input registers came 120 ps late)
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $part} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  if {[sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]] > $::env(TOP_CTS_SLEW_PS)} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
  }
}

# registers of one leaf that lie close together share a buffer, and a feed
# net takes a few such buffers at most; in top-final-2 every slow TAP
# register hung its own buffer on the tck root, which then drove 94 loads
set feeds {}
set feed_masters {}
# the tree's own repair puts wire buffers (wireN) on long leaf nets, which
# are passed on the way to the leaf, so that in_data[254] and in_data[255]
# no longer hang on the far end of their leaf's wire (94.5 ps after the
# mean in top-final-2)
foreach iterm $slow_pins {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match wire* [[$driver getInst] getName]] &&
         [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  set feed $net
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
    dict set feed_masters $feed [[$driver getInst] getMaster]
  }
  dict lappend feeds $feed $iterm
}

set slew_master [$db findMaster [lindex $::env(TOP_CTS_BUFFERS) 0]]
set slew_reach [dbu $::env(TOP_CTS_SLEW_REACH_UM)]
set slew_buffers 0
set slew_pins 0
dict for {feed iterms} $feeds {
  set free [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}]]
  set clusters {}
  while {[llength $free]} {
    lassign [lindex $free 0] - x0 y0
    set cluster {}
    set rest {}
    foreach entry $free {
      lassign $entry iterm x y
      if {[llength $cluster] < $::env(TOP_CTS_SLEW_GROUP) && abs($x - $x0) + abs($y - $y0) <= $slew_reach} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    lappend clusters $cluster
    set free $rest
  }

  # too many clusters for one feed net: they take the leaf's own net
  set limit $::env(TOP_CTS_SLEW_FEEDS)
  foreach cluster $clusters {
    set source $feed
    if {[llength $clusters] > $limit} {
      set source [[lindex $cluster 0 0] getNet]
    }
    # the leaf's own buffer type keeps the leaf's delay (a BUFx4 beside a
    # BUFx8 leaf came 15 to 20 ps late on the input registers)
    set master $slew_master
    if {[dict exists $feed_masters $feed]} {
      set master [dict get $feed_masters $feed]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_slew_$slew_buffers]
    set output [odb::dbNet_create $block clknet_slew_$slew_buffers]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set x_sum 0
    set y_sum 0
    foreach entry $cluster {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $output
      incr x_sum $x
      incr y_sum $y
      incr slew_pins
    }
    set count [llength $cluster]
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    incr slew_buffers
  }
}

# wire buffers left without a load go
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 &&
        [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set unloaded 1
    }
  }
}
puts "clock slew: $slew_pins registers on $slew_buffers buffers of their own"

# clk groups
# the tree builder gives each strip's registers and each clock gate's
# registers a tree of its own, whose insertion differs by up to 90 ps
# (top-final-3, extracted: east strip 541 ps, south strip 634 ps); each
# group is delayed where its own subtrees begin, the highest pins on its
# registers' clock paths that lead to no other group, until its mean lies
# within the tolerance of the latest group's mean before balancing
proc clk_groups {} {
  global part region_roots
  set root_names {}
  dict for {name net} $region_roots {
    dict set root_names [$net getName] $name
  }
  set times {}
  set paths {}
  set below {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [list $part]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set path [list $iterm]
    set net [$iterm getNet]
    set gate ""
    set key ""
    while {[llength [$net getBTerms]] == 0} {
      if {[dict exists $root_names [$net getName]]} {
        set key [dict get $root_names [$net getName]]
        break
      }
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {$gate eq ""} {
          set gate [$driver getName]
        }
        lappend path [$driver findITerm CLK]
      } else {
        lappend path [$driver findITerm A]
      }
      set net [[lindex $path end] getNet]
    }
    if {$key eq ""} {
      error "[[$iterm getInst] getName] takes clk from no region tree"
    }
    if {$gate ne ""} {
      append key " gate $gate"
    }
    dict lappend times $key [sta::time_sta_ui [dict get $corners slow]]
    dict lappend paths $key $path
    foreach step $path {
      dict set below [$step getId] $key 1
    }
  }

  # control points, by the net that they stand on
  set controls {}
  dict for {key key_paths} $paths {
    foreach path $key_paths {
      set top [lindex $path 0]
      foreach step $path {
        if {[dict keys [dict get $below [$step getId]]] ne [list $key]} {
          break
        }
        set top $step
      }
      dict set controls $key [[$top getNet] getName] [$top getId] $top
    }
  }
  return [list $times $controls]
}

set group_stages 0
set target ""
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  lassign [clk_groups] group_times group_controls
  set group_means {}
  dict for {key times} $group_times {
    dict set group_means $key [mean $times]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $group_means]]
    dict for {key time} $group_means {
      puts [format "clk group %s: %d registers, mean %.1f ps" $key [llength [dict get $group_times $key]] $time]
    }
  }
  set early {}
  dict for {key time} $group_means {
    if {$target - $time > $tolerance} {
      lappend early $key
    }
  }
  puts [format "clk groups, round %d: %d groups, %d early of %.1f ps" $round [dict size $group_means] [llength $early] $target]
  if {![llength $early]} {
    break
  }
  foreach key $early {
    set count [expr {max(1, int(($target - [dict get $group_means $key]) / 30))}]
    dict for {net points} [dict get $group_controls $key] {
      set control [dict values $points]
      for {set index 0} {$index < $count} {incr index} {
        set control [delay_stage $control]
        incr group_stages
      }
    }
  }
}
if {[llength $early]} {
  error "the clk groups are still apart after $round rounds"
}
dict set stages clk $group_stages

# register trees
# aclk and tck share scan_clk with clk in the capture mode, where their
# crossings are timed for hold, so both are brought to the clk registers'
# mean by buffers in front of what the tree builder left on their ports; a
# stage adds about 25 ps, so a wide gap takes several at once and the last
# stage may pass the mean by up to the tolerance
set roots {}
foreach clock {aclk tck} {
  set loads {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "the $clock port drives nothing after the tree"
  }
  dict set roots $clock $loads
}
for {set round 0} {$round < 30} {incr round} {
  set current [dict remove [means slow] part]
  puts "register trees, round $round: [rounded $current]"
  set target [dict get $current clk]
  set late {}
  foreach name {aclk tck} {
    if {$target - [dict get $current $name] > $tolerance} {
      lappend late $name
    }
  }
  if {![llength $late]} {
    break
  }
  foreach name $late {
    set count [expr {max(1, int(($target - [dict get $current $name]) / 30))}]
    for {set index 0} {$index < $count} {incr index} {
      dict set roots $name [delay_stage [dict get $roots $name]]
      dict incr stages $name
    }
  }
}
if {[llength $late]} {
  error "the register trees are still apart after $round rounds: [rounded $current]"
}

# partition tree
# the eight clk pins face the middle channel in four columns of two, so an
# H-tree from the channel's middle reaches each through equal wire: a root
# between the two rows, one buffer for each half and one for each column,
# and an entry buffer where the tree branches from the clk trunk
set buffer_master [$db findMaster [lindex $::env(TOP_CTS_BUFFERS) end]]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffer {name input x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_part_$name]
  set net [odb::dbNet_create $block clknet_part_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set columns {}
foreach iterm $part_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns $x $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "the partition clock pins stand in [llength $column_x] columns"
}
set pin_y {}
foreach iterm $part_pins {
  lappend pin_y [lindex [pin_center $iterm] 1]
}
set middle_y [mean $pin_y]
set port_box [[$block findBTerm clk] getBBox]
set entry [clock_buffer entry $clock_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMin] + 1000}]]
# routed, a branch of 110 um or more came out 1.6 times its placement
# estimate, so each long branch gets a buffer at its middle: the one from the
# entry rises through the column channel between the middle two columns
set root_x [mean $column_x]
set entry_y [expr {[[$block getCoreArea] yMin] + 1000}]
set rise [clock_buffer rise $entry $root_x [expr {($entry_y + $middle_y) / 2}]]
set root [clock_buffer root $rise $root_x $middle_y]
foreach half {0 1} {
  set pair [lrange $column_x [expr {2 * $half}] [expr {2 * $half + 1}]]
  set feed [clock_buffer feed_$half $root [expr {($root_x + [mean $pair]) / 2}] $middle_y]
  set half_net [clock_buffer half_$half $feed [mean $pair] $middle_y]
  foreach x $pair {
    set column_net [clock_buffer column_[lsearch $column_x $x] $half_net $x $middle_y]
    foreach iterm [dict get $columns $x] {
      $iterm connect $column_net
    }
  }
}
set entry_buffer [$block findInst clkbuf_part_entry]

# the clk trunk: the nets from the port to the register nearest the mean,
# up to the first clock gate
set latencies [dict get [::clock_arrival::latencies [list $part]] clk]
set register_mean [dict get [means slow] clk]
set nearest ""
dict for {pin corners} $latencies {
  set distance [expr {abs([sta::time_sta_ui [dict get $corners slow]] - $register_mean)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $pin
    set best $distance
  }
}
set net [[sta::sta_to_db_pin $nearest] getNet]
set trunk {}
while {[llength [$net getBTerms]] == 0} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    set trunk {}
  } elseif {![string match BUF* $master]} {
    error "the clk trunk passes [$driver getName] ($master)"
  } else {
    set trunk [linsert $trunk 0 $net]
  }
  set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
}
set trunk [linsert $trunk 0 $net]

# tap
# the partition tree branches at the latest trunk net where the partitions'
# registers come no more than the tolerance after the top's, so that both
# share as much of the path as possible and on-chip variation counts only
# below the branch; delay buffers then close the rest
proc tap_at {net} {
  global entry_buffer block
  [$entry_buffer findITerm A] disconnect
  [$entry_buffer findITerm A] connect $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {[[$block getCoreArea] yMin] + 1000}]
  }
  $entry_buffer setLocation $x $y
}
set part_tap [lindex $trunk 0]
foreach net $trunk {
  tap_at $net
  set current [means slow]
  puts "tap [$net getName]: [rounded $current]"
  if {[dict get $current part] - [dict get $current clk] > $tolerance} {
    break
  }
  set part_tap $net
}
tap_at $part_tap
set part_root [list [$entry_buffer findITerm A]]
set step 0.0
for {set round 0} {$round < 40} {incr round} {
  set current [means slow]
  puts "partition tree at [$part_tap getName], round $round: [rounded $current]"
  set early [expr {[dict get $current clk] - [dict get $current part]}]
  if {$early <= $tolerance} {
    break
  }
  set added [expr {max(1, int($early / 30))}]
  for {set index 0} {$index < $added} {incr index} {
    set part_root [delay_stage $part_root]
    dict incr stages part
  }
  set last_early $early
}

# a delay stage is about 25 ps at SS, so the last one can pass the top's
# mean by more than it was short; then it is taken out again, and the
# partitions may stand up to half a stage beyond the tolerance
if {$round > 0 && $added == 1} {
  set step [expr {$last_early - $early}]
}
if {$step > 0 && -$early > $last_early} {
  set buffer [[lindex $part_root 0] getInst]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set part_root {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend part_root $iterm
    }
  }
  foreach iterm $part_root {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict incr stages part -1
  set current [means slow]
  set early [expr {[dict get $current clk] - [dict get $current part]}]
  puts "partition tree, last stage taken out: [rounded $current]"
}
if {abs($early) > $tolerance + $step / 2} {
  error [format "the partitions' registers stand %.1f ps from the top's at the slow corner" $early]
}
detailed_placement
set after_balance [means slow]

# repair at both corners, with the port budgets against the built tree
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_CTS_SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_before_repair.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/4_cts_before_repair.txt
set before {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend before [format "%s_%s %.1f" $corner $side [worst_slack -corner $corner -$side]]
  }
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)

# lockup latches
# repair resized two of the chains' DLLx1 latches (to DLLx2, RVT), and a
# dont_touch on them stops hold repair on the nets that they load (RSZ-3009),
# so they are put back to DLLx1 here
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$tag]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_top_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
    $inst swapMaster $lockup_master
  }
}

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# legalizing 3,000 hold buffers moves them and their neighbours, which
# undid up to 30 ps of the repair at the fast corner; a second pass mends it
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_constrained

save_stage 4_cts

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt

# clock slew at the register pins, the worst corner's
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $part} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  lappend slews [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

set file [open $reports/4_cts_summary.txt w]
foreach line $before {
  puts $file "before_repair_$line"
}
dict for {name time} $before_balance {
  puts $file [format "unbalanced_%s_slow_ps %.1f" $name $time]
}
dict for {name count} $stages {
  puts $file "balance_stages_$name $count"
}
puts $file "part_tap [$part_tap getName]"
puts $file "slew_buffers $slew_buffers"
dict for {name time} $after_balance {
  puts $file [format "balanced_%s_slow_ps %.1f" $name $time]
}
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
  puts $file [format "part_insertion_%s_ps %.1f" $corner [dict get $part_insertion $corner]]
}
puts $file [join [arrival_lines [clock_arrivals]] \n]
puts $file [join [port_register_lines] \n]
puts $file [format "clock_slew_max_ps %.1f" [tcl::mathfunc::max {*}$slews]]
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $file
