source flow/corners.tcl
open_stage 4_1_stitch
free_repair_vt
read_mode_sdc $::env(CTS_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cells_before [llength [$block getInsts]]

# macro clock pins
# the tree builder gives the macros a tree of their own, clocked well ahead
# of the registers; they leave the net here and join the register tree below
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] [[$iterm getMTerm] getName]
  }
}
dict for {name pins} $macro_pins {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}

# tree
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets

# the tree's buffers by level, from the port down to the gates and registers;
# clock gates end the walk, so the leaves are those of the ungated tree
proc is_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$iterm isInputSignal] &&
                [[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [$master getName]]}]
}
set leaves {}
set level_nets [list $clock_net]
set tree_buffers 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          incr tree_buffers
        }
      } elseif {[is_sink $iterm]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  set level_nets $next
}
if {[llength $leaves] == 0} {
  error "the clock tree has no leaf buffer"
}

# macros on the register tree
# each macro clock pin gets a buffer of its own on the input of the leaf
# nearest it, so that the macro is clocked at the level of its registers;
# a pin loads as much as 40 flops, so the buffer is the tree's largest and
# stands at the pin
set macro_buffer [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set feeds {}
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  foreach pin $pins {
    set box [[$macro findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
      set location [$leaf getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set index [llength $feeds]
    set feed [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set feed_net [odb::dbNet_create $block clknet_macro_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$nearest findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    [$macro findITerm $pin] connect $feed_net
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    lappend feeds [list $name/$pin [$nearest getName] [format %.1f [um $best]]]
  }
}

# lockup latches on a buffer of their own
# a latch opens on the falling edge and then has 70 ps, less uncertainty,
# to reach scan_out through its port buffer; a small buffer on the net two
# levels above the leaves clocks it about 35 ps ahead of the registers,
# inside the 50 ps that port registers may stand from the mean
set tag [lindex $::env(PART_VT_TAG) 0]
set lockup_groups {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "lockup latch [$inst getName] is not two buffers down the tree"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend lockup_groups [$net getName] $inst
}
set lifted {}
set index 0
dict for {name latches} $lockup_groups {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$tag] clkbuf_lockup_$index]
  set buffer_net [odb::dbNet_create $block clknet_lockup_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $buffer_net
  set x 0
  set y 0
  foreach latch $latches {
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect $buffer_net
    lassign [$latch getLocation] latch_x latch_y
    incr x $latch_x
    incr y $latch_y
  }
  $buffer setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
  $buffer setPlacementStatus PLACED
  foreach latch $latches {
    dict set lifted [$latch getName] [$buffer getName]
  }
  incr index
}

detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_mode_sdc $::env(CTS_SDC)
estimate_parasitics -placement

set reports $out/reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_before_repair.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/4_cts_before_repair.txt
set before {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend before [format "%s_%s %.1f" $corner $side [worst_slack -corner $corner -$side]]
  }
}

# repair at both corners
# hold inside a placed copy reads 4 to 6 ps worse at the top than here, so
# hold is repaired to a margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS)

detailed_placement
optimize_mirroring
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
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $reports/4_cts_skew.txt
  report_clock_skew -hold -corner $corner -digits 1 >> $reports/4_cts_skew.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt

# latency and skew over the registers, macros apart, and the clock slew at
# their pins
set latencies [dict get [::clock_arrival::latencies] clk]
set arrivals {}
dict for {pin corners} $latencies {
  set kind [expr {[[[$pin instance] cell] name] in $::env(PART_MACROS) ? "macro" : "register"}]
  dict for {corner time} $corners {
    dict lappend arrivals $kind,$corner [sta::time_sta_ui $time]
  }
}
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  lappend slews [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

set file [open $reports/4_cts_summary.txt w]
foreach line $before {
  puts $file "before_repair_$line"
}
foreach corner {slow fast} {
  puts $file [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
  puts $file [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
  puts $file [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
  puts $file [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
  foreach kind {register macro} {
    if {![dict exists $arrivals $kind,$corner]} {
      continue
    }
    set values [dict get $arrivals $kind,$corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%s_latency_%s_ps min %.1f mean %.1f max %.1f skew %.1f count %d" $kind $corner \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
  }
}
puts $file [format "clock_slew_max_ps %.1f" [tcl::mathfunc::max {*}$slews]]
puts $file "tree_buffers $tree_buffers"
puts $file "leaf_buffers [llength $leaves]"
foreach feed $feeds {
  puts $file "macro_clock [join $feed]"
}
set period [get_property [get_clocks clk] period]
set apart {}
dict for {name buffer} $lifted {
  set pin [sta::find_pin $name/CLK]
  foreach corner {slow fast} {
    set values [dict get $arrivals register,$corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set vertex [lindex [$pin vertices] 0]
    set latency [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex fall] clk $corner]]
    puts $file [format "lockup_%s_%s_ps %.1f from_mean %.1f" $name $corner $latency [expr {$latency - $mean}]]
    if {abs($latency - $mean) > 0.05 * $period} {
      lappend apart $name/$corner
    }
  }
}
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
close $file

if {[llength $apart]} {
  error "lockup latches clocked more than 5% of the period from the registers' mean: $apart"
}
