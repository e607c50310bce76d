source flow/top_corners.tcl
source flow/top_case.tcl
open_stage $::env(TOP_ECO_FROM)
set ::clock_tree_built 1
set step $::env(TOP_ECO_STEP)
set stage $::env(TOP_ECO_TO)

set block [ord::get_db_block]
set reports $out/reports
if {![grt::have_routes]} {
  error "$::env(TOP_ECO_FROM) holds no global route"
}

source flow/top_guides.tcl

proc save_eco_stage {name} {
  set dropped [drop_repeated_guides]
  puts "repeated guides dropped: $dropped"
  save_stage $name
}

# cells that a repair session added or resized carry this property, so that
# the routing session finds their nets
proc changed_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst eco_changed] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# the signal nets of every cell that touches a box, binned by row and by
# x, so that each box looks at a few bins only
proc nets_beside {boxes} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_width [dbu 5.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
      dict lappend bins $row,$bin $inst
    }
  }

  set nets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set row [expr {max(0, $y0 / $row_height - 1)}]} {$row <= $y1 / $row_height} {incr row} {
      for {set bin [expr {max(0, $x0 / $bin_width)}]} {$bin <= $x1 / $bin_width} {incr bin} {
        if {![dict exists $bins $row,$bin]} {
          continue
        }
        foreach inst [dict get $bins $row,$bin] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
              dict set nets $net 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# the nets of every changed cell lose their wires and are routed again along
# the guides that the repair sessions left
proc route_changed {stage from} {
  global reports
  set changed [changed_cells]
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }

  # So do the signal nets of the cells beside them. In top-final-9 both ECO
  # routes stopped on DRT-1231 in their third pass at the SE pin of an
  # unchanged flop that abuts four new hold buffers, whose wires had been
  # kept, and pin access alone found that pin an access point. Clock nets
  # keep their wires, since the clock stage balanced them as routed.
  set reach [dbu $::env(TOP_ECO_NEIGHBOUR_UM)]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours 0
  if {[llength $changed]} {
    foreach net [nets_beside $boxes] {
      if {![dict exists $nets $net]} {
        dict set nets $net 1
        incr neighbours
      }
    }
  }

  # pins that an earlier attempt of this stage left without an access point,
  # after the pins of the committed list, which stopped a routing session
  # of an earlier run whose inputs were the same; a session that changed no
  # cell routes nothing, so it unroutes none of them
  set retried 0
  set names {}
  if {![file exists $::env(TOP_ECO_NO_ACCESS)]} {
    error "no list $::env(TOP_ECO_NO_ACCESS)"
  }
  foreach list [list $::env(TOP_ECO_NO_ACCESS) $reports/${stage}_no_access.txt] {
    if {[file exists $list]} {
      set file [open $list]
      foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
          lappend names [string trim $line]
        }
      }
      close $file
    }
  }
  if {[llength $changed]} {
    foreach name $names {
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
        error "no pin $name in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $nets $net]} {
        dict set nets $net 1
        incr retried
      }
    }
  }
  # M7 over the covers' edge gcells, and the nets with a guide there
  set edge_tracks 0
  set edge_nets 0
  set edge_clocked 0
  if {[llength $changed]} {
    lassign [close_cover_edge_tracks] edge_tracks crossing edge_clocked
    foreach net $crossing {
      if {![dict exists $nets $net]} {
        dict set nets $net 1
        incr edge_nets
      }
    }
  }
  # a failed routing session's database is taken up again as it stands, so
  # that the router goes on from its last pass rather than from the start
  if {![string match *_failed $from]} {
    foreach net [dict keys $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[llength $changed]} {
    set_routing_layers -signal M2-M7 -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
    set_thread_count $::env(NUM_THREADS)
    # the router's passes, capped as in the detailed route when asked
    set passes {}
    if {$::env(TOP_ROUTE_END_ITER) ne ""} {
      set passes [list -droute_end_iter $::env(TOP_ROUTE_END_ITER)]
    }
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$passes
    set violations [drt::detailed_route_num_drvs]
    lassign [route_again $reports/${stage}_drc.rpt $passes $violations] violations retries
    if {$violations > 0} {
      write_db $::out/${stage}_failed.odb
      error "the repair's routing leaves $violations router violations"
    }
  }
  foreach inst $changed {
    odb::dbProperty_destroy [odb::dbBoolProperty_find $inst eco_changed]
  }
  return [list [llength $changed] [dict size $nets] $neighbours $retried $edge_tracks $edge_nets $edge_clocked]
}

# the slew at an input pin, the worse edge
proc input_slew_ps {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# a point inside a partition's outline moves out across its nearest edge
proc free_point {x y} {
  set block [ord::get_db_block]
  set margin [dbu 2.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin ||
        $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# routing session
if {$step eq "route"} {
  set mode func
  read_mode_sdc flow/sdc/${top}_func.sdc
  lassign [route_changed $stage $::env(TOP_ECO_FROM)] cells nets neighbours retried edge_tracks edge_nets edge_clocked
  save_eco_stage $stage
  set file [open $reports/${stage}_summary.txt w]
  puts $file "cells_changed $cells"
  puts $file "nets_rerouted $nets"
  puts $file "neighbour_nets $neighbours"
  puts $file "no_access_nets $retried"
  puts $file "cover_edge_tracks_closed $edge_tracks"
  puts $file "cover_edge_nets $edge_nets"
  puts $file "cover_edge_gcells_left_for_clocks $edge_clocked"
  close $file
  exit
}

# extraction session: extraction drops the router's patches from the
# database in memory, so it writes the parasitics and ends unsaved, and the
# repair session reads them
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${stage}.spef
  exit
}

# long clock branches on the extracted layout
# in run top-final-6 a branch buffer of the south strip's tree stood in the
# central column channel, toward a clock gate that the tree builder had moved
# to the middle channel, and its three loads saw 220 to 483 ps of slew at the
# slow corner once routed, so that the trunk input registers behind it came
# about 150 ps late. A tree cell whose input is over the limit gets a
# repeater halfway from its driver, outside the partitions, and the session
# routes the changed nets itself, so that the clock stage after it extracts
# them
if {$step eq "tree"} {
  set mode func
  read_mode_sdc flow/sdc/${top}_func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${stage}.spef
  }


  set repeater_master [[ord::get_db] findMaster [lindex $::env(TOP_CTS_BUFFERS) end]]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      if {![string match ICG* [$master getName]] && ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
      }
      set slew [input_slew_ps $iterm]
      if {$slew > $::env(TOP_ECO_TREE_SLEW_PS)} {
        lappend long [list $iterm $slew]
      }
    }
  }

  set file [open $reports/${stage}_repeaters.txt w]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set index 0
  foreach item $long {
    lassign $item iterm slew
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lassign [free_point [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]] x y
    set repeater [odb::dbInst_create $block $repeater_master clkbuf_eco_tree_$index]
    set output [odb::dbNet_create $block clknet_eco_tree_$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    odb::dbBoolProperty_create $repeater eco_changed 1
    puts $file [format "%s/%s slew %.1f ps, net %s from %s, repeater at %.2f %.2f" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [$net getName] [$driver getName] [um $x] [um $y]]
    incr index
  }
  close $file

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental
  global_connect
  lassign [route_changed $stage $::env(TOP_ECO_FROM)] cells nets
  save_eco_stage $stage

  set file [open $reports/${stage}_summary.txt w]
  puts $file "long_inputs [llength $long]"
  puts $file "repeaters $index"
  puts $file "nets_rerouted $nets"
  close $file
  exit
}

# clk groups on the extracted layout
# the tree's stage balances each strip's and each clock gate's registers on
# placement estimates, which put the feed chains along the south strip at
# 0.17 fF/um where they extract at 0.07 to 0.10 (run top-final-4), so the
# west and east strips, at the chains' far ends, came 52 and 40 ps before
# the clk mean once routed; an early group gets delay buffers where its own
# subtree begins, as in the tree's stage, until it lies within the
# tolerance of the mean of every clk register
if {$step eq "clock"} {
  set mode func
  read_mode_sdc flow/sdc/${top}_func.sdc
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${stage}.spef
  }

  # group of each clk register: its first clock gate and the strip's root
  # net that the tree's stage named, with the path up to that root
  proc clk_groups {} {
    global part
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
        if {[regexp {^clknet_region_[a-z0-9_]+$} [$net getName]]} {
          set key [$net getName]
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
        error "[[$iterm getInst] getName] takes clk from no strip's root"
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

  set delay_master [[ord::get_db] findMaster $::env(TOP_CTS_DELAY_BUFFER)]
  set delay_index 0
  proc delay_stage {iterms} {
    global block delay_master delay_index
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_eco_delay_$delay_index]
    set output [odb::dbNet_create $block clknet_eco_delay_$delay_index]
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
    odb::dbBoolProperty_create $buffer eco_changed 1
    incr delay_index
    return [list [$buffer findITerm A]]
  }

  set before [arrival_lines [clock_arrivals]]
  set before_ports [port_register_lines]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set tolerance $::env(TOP_CTS_BALANCE_PS)
  set file [open $reports/${stage}_groups.txt w]
  # the target stays at the mean before any delay; on run top-final-4's
  # route a target that followed the mean climbed by 17 ps in four rounds
  # and left the partitions' registers 19 ps before the top's
  set target ""
  for {set round 0} {$round < 10} {incr round} {
    lassign [clk_groups] group_times group_controls
    if {$target eq ""} {
      set target [mean [concat {*}[dict values $group_times]]]
    }
    set early {}
    dict for {key times} $group_times {
      set time [mean $times]
      puts $file [format "round %d group %s registers %d mean %.1f" $round $key [llength $times] $time]
      if {$target - $time > $tolerance} {
        lappend early $key
      }
    }
    puts $file [format "round %d target %.1f early %d" $round $target [llength $early]]
    if {![llength $early]} {
      break
    }
    # a stage adds about 25 ps on the extracted layout
    foreach key $early {
      set count [expr {max(1, int(($target - [mean [dict get $group_times $key]]) / 25))}]
      dict for {net points} [dict get $group_controls $key] {
        set control [dict values $points]
        for {set index 0} {$index < $count} {incr index} {
          set control [delay_stage $control]
        }
      }
    }
  }
  close $file
  if {[llength $early]} {
    error "the clk groups are still apart after $round rounds"
  }

  # clock slew
  # a leaf whose registers see more than the tree's slew limit at the slow
  # corner once extracted (73.8 ps at most in run top-final-4) takes the
  # next larger buffer of the tree's list
  proc slow_clock_drivers {} {
    global part
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] eq $part} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $::env(TOP_CTS_SLEW_PS)} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set found [$driver getInst] 1
        }
      }
    }
    return [dict keys $found]
  }
  set buffer_sizes $::env(TOP_CTS_BUFFERS)
  set resized 0
  set slow_before [llength [slow_clock_drivers]]
  foreach inst [slow_clock_drivers] {
    set index [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $buffer_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
      $inst setPlacementStatus PLACED
      if {[odb::dbBoolProperty_find $inst eco_changed] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_changed 1
      }
      incr resized
    }
  }
  set slow_after [llength [slow_clock_drivers]]

  # only the delay buffers and the resized leaves are legalized
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental
  global_connect
  save_eco_stage $stage

  set file [open $reports/${stage}_summary.txt w]
  puts $file "delay_buffers $delay_index"
  puts $file "slow_clock_drivers_before $slow_before"
  puts $file "clock_drivers_resized $resized"
  puts $file "slow_clock_drivers_after $slow_after"
  puts $file "rounds $round"
  foreach line $before {
    puts $file "before_$line"
  }
  foreach line $before_ports {
    puts $file "before_$line"
  }
  puts $file [join [arrival_lines [clock_arrivals]] \n]
  puts $file [join [port_register_lines] \n]
  close $file
  exit
}

# repair session of one mode
set mode $::env(MODE)
read_mode_sdc flow/sdc/${top}_$mode.sdc

# shift mode: the clock gates' SE held at 0, as in the tree's hold stages
if {$mode eq "shift"} {
  set gates {}
  foreach inst [get_cells *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      lappend gates [get_pins -of_objects $inst -filter "name == SE"]
    }
  }
  set_case_analysis 0 $gates
}

# parasitics from the extraction session
# Nets without wires, from an earlier session or from this one's repair,
# are estimated from placement. Counted by their pins alone in top-final-7,
# a reset net split by the repair into BUFx2 stages read as met here and
# came 98 ps short once routed.
#
# On the second round's route of top-final-11, nets of 100 to 150 um
# extracted at 1.24 times the capacitance that placement estimates (median of
# 1,111 nets of two to six pins, 1.54 at the 90th percentile). The round's two
# worst new nets, each taken down a partition's side on M3, came to 1.66 and
# 1.63 times, with 376 and 320 ps of slew at their loads where the session
# read 134 and 89 ps. A factor in the setting scales the estimate's
# resistance and capacitance per micron for the nets that this session adds
# or changes, on top of the figures fitted to extraction.
set file [open flow/rc_$top.tcl]
set text [read $file]
close $file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> res cap]} {
  error "flow/rc_$top.tcl sets no signal wire resistance and capacitance"
}
if {[info exists ::env(TOP_ECO_WIRE_SCALE)] && $::env(TOP_ECO_WIRE_SCALE) ne ""} {
  set scale $::env(TOP_ECO_WIRE_SCALE)
  set_wire_rc -signal -resistance [expr {$res * $scale}] -capacitance [expr {$cap * $scale}]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/${stage}.spef
}

proc slacks {} {
  set found {}
  foreach corner {slow fast} {
    foreach side {max min} {
      dict set found ${corner}_$side [worst_slack -corner $corner -$side]
    }
  }
  return $found
}

set before [slacks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/${stage}_before.txt

# setup only in the functional mode, since the test modes run at 10 ns
set setup_miss [expr {$mode eq "func" && [worst_slack -max] < $::env(TOP_ECO_SETUP_MARGIN_PS)}]
set hold_miss [expr {[worst_slack -min] < 0}]
set slew_miss [expr {$mode eq "func" &&
  [with_ports_free $mode $::env(TOP_ECO_SLEW_FREE_PORTS) {sta::max_slew_violation_count}] > 0}]
set cells_before [llength [$block getInsts]]
if {$setup_miss || $hold_miss || $slew_miss} {
  # every placed cell keeps its place, and only new and resized cells are
  # legalized
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # pin swaps, clones and removed buffers would rewire cells that keep their
  # master, whose old wires the routing session does not find, so only
  # resizing and new buffers are allowed
  global_route -start_incremental
  # the margin is for nets that come out longer once routed than their
  # estimate: top-final-8 left 343 pins over the limit after the ECO route
  # the ports named in the setting are freed for the slew repair (on
  # top-final-10's first ECO route, 129 nets found where 50 were with them
  # held)
  # The load of a two-pin net over the slew limit as extracted gets a
  # repeater halfway from its driver, outside the partitions. The slew repair judges a net by its
  # own estimate, and in every round of top-final-18 it left eight pins of
  # two-pin nets of 110 to 151 um, driven by BUFx12f and BUFx16f wire
  # buffers, at 325 to 451 ps once routed, where it read them as met.
  set repeaters 0
  if {$slew_miss} {
    set file_name $reports/${stage}_slew_before.txt
    with_ports_free $mode $::env(TOP_ECO_SLEW_FREE_PORTS) {
      report_check_types -max_slew -violators > $file_name
    }
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set repeater_file [open $reports/${stage}_repeaters.txt w]
    foreach line $lines {
      if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
        if {[regexp {VIOLATED} $line]} {
          error "$file_name: unparsed line: $line"
        }
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $driver] != 1 || [llength $loads] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
        continue
      }
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$driver_inst getLocation] driver_x driver_y
      lassign [$load_inst getLocation] load_x load_y
      lassign [free_point [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(TOP_ECO_REPEATER)] 0] -load_pins $pin \
        -location [list [um $x] [um $y]] -buffer_name slew_repeater_${stage}_$repeaters
      puts $repeater_file [format "%s slew %s ps, net %s, repeater at %.2f %.2f" $name $slew \
        [get_full_name $net] [um $x] [um $y]]
      incr repeaters
    }
    close $repeater_file
    with_ports_free $mode $::env(TOP_ECO_SLEW_FREE_PORTS) {
      repair_design -slew_margin 10 -cap_margin 10
    }
  }
  # setup judged again after the repeaters and the slew repair, which cost
  # 22.5 ps of it in a trial on top-final-18's second-round route
  set setup_miss [expr {$mode eq "func" && [worst_slack -max] < $::env(TOP_ECO_SETUP_MARGIN_PS)}]
  # SLVT for the setup repair alone, as in the partition's repair after its
  # tree
  if {$setup_miss} {
    if {$repair_vt} {
      unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal
    if {$repair_vt} {
      set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    }
  }
  # A net on which the hold repair tries a buffer and takes it back keeps
  # the placement estimate in place of its extracted parasitics. In the
  # third round of top-final-18 the estimate of in_valid[4]_reg/QN with the
  # slew repair's scale (15.3 fF, where extraction gives 8.7) read
  # in_data[128]_reg/SI at +12.6 ps, so the session ended with no buffer on
  # a hold miss of -2.5 ps at FF that each round's extraction found again.
  # The hold repair therefore estimates with shorter wires than the fit, so
  # that such an estimate errs on the safe side.
  set_wire_rc -signal -resistance [expr {$res * $::env(TOP_ECO_HOLD_WIRE_SCALE)}] \
    -capacitance [expr {$cap * $::env(TOP_ECO_HOLD_WIRE_SCALE)}]
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal

  # lockup latches back to DLLx1, as in the earlier stages
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_[lindex $::env(TOP_VT_TAG) 0]]
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_top_* [$inst getName]] && [$inst getMaster] ne $lockup_master} {
      $inst swapMaster $lockup_master
    }
  }

  # a swap of threshold alone keeps the cell's outline and pins, so the cell
  # stays locked and its wires stay
  set moved {}
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] ne [$inst getMaster] &&
        [odb::dbBoolProperty_find $inst eco_changed] eq "NULL"} {
      set old_name [regsub {_ASAP7_75t_(L|R|SL)$} [[dict get $masters $inst] getName] ""]
      set new_name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
      if {$old_name eq $new_name} {
        incr swapped
        continue
      }
    }
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [$inst getMaster]} {
      if {[odb::dbBoolProperty_find $inst eco_changed] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_changed 1
      }
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      lappend moved [get_cells [$inst getName]]
    }
  }

  # New and resized cells keep free sites beside them, so that the routing
  # session reaches their pins among the locked cells. In top-final-5 the
  # hold buffers filled the south strip at the foot of the central column
  # channel, where 21 of the routing session's 22 violations stayed.
  if {[llength $moved]} {
    set_placement_padding -instances $moved -left $::env(TOP_ECO_PADDING_SITES) \
      -right $::env(TOP_ECO_PADDING_SITES)
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental
  global_connect
}

save_eco_stage $stage

set file [open $reports/${stage}_summary.txt w]
puts $file "mode $mode"
dict for {key value} $before {
  puts $file [format "before_%s_ps %.1f" $key $value]
}
dict for {key value} [slacks] {
  puts $file [format "after_%s_ps %.1f" $key $value]
}
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
if {[info exists swapped]} {
  puts $file "threshold_swaps $swapped"
}
if {[info exists repeaters]} {
  puts $file "slew_repeaters $repeaters"
}
puts $file "cells_changed [llength [changed_cells]]"
close $file
