set level $::env(CLOCKS_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top $::env(TIMING_TOP)
set part $::env(TIMING_PART)
set reports $::env(TIMING_REPORTS)
set passed 0
set failed 0

proc result {ok item text} {
  set label "$item/$::level/$::mode/$::corner"
  if {$ok} {
    puts "PASS $label: $text"
    incr ::passed
  } else {
    puts "FAIL $label: $text"
    incr ::failed
  }
}

proc finish {} {
  puts "clock report $::level $::mode $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# inputs
set libs [concat $::env(TIMING_LIBS) $::env(TIMING_MACRO_LIBS)]
set netlists [list $::env(TIMING_PART_NETLIST)]
set spefs [list $::env(TIMING_PART_SPEF)]
set design $part
if {$level eq "top"} {
  lappend netlists $::env(TIMING_TOP_NETLIST)
  lappend spefs $::env(TIMING_TOP_SPEF)
  set design $top
  if {$::env(TIMING_ESTIMATED)} {
    puts "note: the top's parasitics are estimated from placement, not extracted, so this result is no sign-off"
  }
}
set missing {}
foreach file [concat $libs $netlists $spefs $::env(TIMING_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(TIMING_LIBS)] == 0} {
  lappend missing "the kit's Liberty for $corner"
}
if {[llength $missing]} {
  result 0 inputs "missing [join $missing {, }]"
  finish
}

# design
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design $design} message]} {
  result 0 link $message
  finish
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
result [expr {[llength $unlinked] == 0}] link "[llength $unlinked] cells without a timing view[expr {
  [llength $unlinked] ? " ([join [lrange $unlinked 0 2] {, }])" : ""}]"
if {$level eq "top"} {
  read_spef $::env(TIMING_TOP_SPEF)
  foreach instance [get_cells -quiet -filter "ref_name == $part" *] {
    read_spef -path [get_full_name $instance] $::env(TIMING_PART_SPEF)
  }
} else {
  read_spef $::env(TIMING_PART_SPEF)
}

# limits that the constraints set on clock paths, in ps by clock and edge
set clock_limits {}
rename ::sta::set_slew_limit_clk ::sta::sdc_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    foreach edge [expr {$edges eq "rise_fall" ? {rise fall} : $edges}] {
      dict set ::clock_limits [get_name $clock] $edge [sta::time_sta_ui $slew]
    }
  }
  sdc_set_slew_limit_clk $clock $edges $path_type $min_max $slew
}

# the port budgets do not move the clocks, so the constraints are read as
# before the tree, without measuring its arrivals
source /opt/signoff/sdc.tcl
set ::clock_tree_built 0
set_operating_conditions -analysis_type on_chip_variation
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
  result 0 constraints $message
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# the kit's limits, in ps by cell and pin, from its Liberty
set kit_limits {}
foreach lib $libs {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1\s*ns"?} $text]} {
    set scale 1000.0
  }
  set default ""
  if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    set default [expr {$value * $scale}]
  }
  set cell ""
  set pin ""
  set pattern {\m(cell|pin|bus)\s*\(\s*"?([^"\s\)]+)"?\s*\)|\m(max_transition)\s*:\s*([0-9.eE+-]+)}
  foreach {match group name limit value} [regexp -all -inline $pattern $text] {
    if {$group eq "cell"} {
      set cell $name
      dict set kit_limits $cell "" $default
    } elseif {$group ne ""} {
      set pin $name
      dict set kit_limits $cell $pin $default
    } elseif {$cell ne "" && $pin ne ""} {
      dict set kit_limits $cell $pin [expr {$value * $scale}]
    }
  }
}

proc kit_limit {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  regsub {\[\d+\]$} $name "" bus
  foreach key [list $name $bus ""] {
    if {[dict exists $::kit_limits $cell $key]} {
      return [dict get $::kit_limits $cell $key]
    }
  }
  return ""
}

# pins of each clock's tree, from its sources to the register clock pins
set tree_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set front [$clock sources]
  set seen {}
  foreach pin $front {
    dict set seen [get_full_name $pin] $pin
  }
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set to [[$edges next] to_pin]
          set key [get_full_name $to]
          if {![dict exists $seen $key] && [sta::is_clock $to]} {
            dict set seen $key $to
            lappend next $to
          }
        }
        $edges finish
      }
    }
    set front $next
  }
  dict set tree_pins $name [dict values $seen]
}

# insertion is the mean of the early and late arrival of each sink's active
# edge, and clock gates are no sinks
set macros $::env(TIMING_MACROS)
set latencies [::clock_arrival::latencies]
set measured {}
foreach pins [dict values $latencies] {
  foreach pin [dict keys $pins] {
    dict set measured $pin 1
  }
}

# a sink without an arrival is either held at a constant in this mode or
# behind a clock gate whose enable is held at 1, which passes no rising edge
# in this timer
set held {}
set toggling {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $measured $pin]} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held [get_full_name $pin]
    } else {
      lappend toggling [get_full_name $pin]
    }
  }
}
if {[llength $held]} {
  puts "note: $level/$mode/$corner: [llength $held] register clock pins are held at a constant in this mode\
    ([join [lrange $held 0 2] {, }])"
}
if {[llength $toggling]} {
  puts "note: $level/$mode/$corner: [llength $toggling] register clock pins toggle but take no clock edge in\
    the timer, so their insertion is left out ([join [lrange $toggling 0 2] {, }])"
}
set top_instance [sta::top_instance]
file mkdir $reports
set report [open $reports/${level}_${mode}_${corner}_tree.txt w]
foreach clock [lsort [dict keys $tree_pins]] {
  set groups {}
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      set instance [$pin instance]
      if {[get_property $instance ref_name] in $macros} {
        set group macros
      } elseif {$level eq "top" && [$instance parent] ne $top_instance} {
        set group "$part registers"
      } else {
        set group registers
      }
      foreach time [dict values $corners] {
        dict lappend groups $group [sta::time_sta_ui $time]
      }
    }
  }
  if {[dict size $groups] == 0} {
    result 0 insertion/$clock "no register clock pin reached"
    continue
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "insertion %s/%s/%s/%s, %s: %d pins, min %.1f, mean %.1f, max %.1f, skew %.1f ps" \
      $clock $level $mode $corner $group [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    puts $line
    puts $report $line
  }

  # slew against the limit of each pin and edge
  set over {}
  set worst ""
  set worst_margin ""
  foreach pin [dict get $tree_pins $clock] {
    set kit [kit_limit $pin]
    foreach edge {rise fall} {
      set limit $kit
      if {[dict exists $clock_limits $clock $edge]} {
        set value [dict get $clock_limits $clock $edge]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew [get_property $pin slew_max_$edge]
      set margin [expr {$limit - $slew}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst [format "%.1f ps at %s (limit %.1f)" $slew [get_full_name $pin] $limit]
      }
      if {$margin < 0} {
        dict lappend over [get_full_name $pin] [format "%s %.1f ps" $edge $slew] [format "limit %.1f" $limit]
      }
    }
  }
  dict for {name slews} $over {
    puts $report "over $clock: $name [join $slews {, }]"
  }
  set pins [llength [dict get $tree_pins $clock]]
  if {$worst eq ""} {
    result 0 slew/$clock "$pins tree pins and none with a limit"
  } else {
    result [expr {[llength $over] == 0}] slew/$clock \
      "$pins tree pins, [dict size $over] over their limit, worst $worst"
  }
}
close $report

finish
