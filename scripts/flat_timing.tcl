set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top $::env(TIMING_TOP)
set part $::env(TIMING_PART)
set reports $::env(TIMING_REPORTS)
set passed 0
set failed 0

proc result {ok item text} {
  if {$ok} {
    puts "PASS $item/$::mode/$::corner: $text"
    incr ::passed
  } else {
    puts "FAIL $item/$::mode/$::corner: $text"
    incr ::failed
  }
}

proc finish {} {
  puts "flat timing $::mode $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

puts "flat timing: $top with its $part copies, mode $mode, corner $corner"
if {$::env(TIMING_ESTIMATED)} {
  puts "note: the top's parasitics are estimated from placement, not extracted, so this result is no sign-off"
}

# inputs
set libs [concat $::env(TIMING_LIBS) $::env(TIMING_MACRO_LIBS)]
set files [concat $libs $::env(TIMING_TOP_NETLIST) $::env(TIMING_PART_NETLIST) \
  $::env(TIMING_TOP_SPEF) $::env(TIMING_PART_SPEF) $::env(TIMING_SDC)]
set missing {}
foreach file $files {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(TIMING_LIBS)] == 0} {
  lappend missing "the kit's Liberty for $corner"
}
result [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $files] files"}]
if {[llength $missing]} {
  finish
}

# netlists
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TIMING_PART_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
if {[catch {link_design $top} message]} {
  result 0 link $message
  finish
}
set parts [get_cells -quiet -filter "ref_name == $part" *]
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} {
    continue
  }
  incr leaves
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
result [expr {[llength $parts] > 0 && [llength $unlinked] == 0}] link \
  "[llength $parts] $part instances, $leaves cells, [llength $unlinked] without a timing view[expr {
    [llength $unlinked] ? " ([join [lrange $unlinked 0 2] {, }])" : ""}]"

# parasitics, the partition's once for every copy
read_spef $::env(TIMING_TOP_SPEF)
foreach instance $parts {
  read_spef -path [get_full_name $instance] $::env(TIMING_PART_SPEF)
}

# a driver whose net has no load, such as a tree's dummy load, needs no parasitics
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set others [$pin connected_pin_iterator]
  set loads 0
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $others finish
  return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set partial 0
foreach line [split $text "\n"] {
  if {[regexp {partially unannotated} $line]} {
    set partial 1
  } elseif {[regexp {^ (\S+)$} $line -> name] && ($partial || [loaded $name])} {
    lappend unannotated $name
  }
}
result [expr {[llength $unannotated] == 0}] annotation \
  "[llength $unannotated] loaded nets without full parasitics[expr {
    [llength $unannotated] ? " (drivers [join [lrange $unannotated 0 2] {, }])" : ""}]"

# constraints
# the port budgets count from the clock arrival of the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
  result 0 constraints $message
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# this timer passes no rising edge through an ICG whose SE is held at 1,
# which leaves every flop behind a gate untimed in shift mode; the gates' SE
# is held at 0 there instead, which times the same clock arcs
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}

# the top's constraints leave the macros to the partition views, which carry
# their 10% derate, so the flat netlist sets it on their typical view here
foreach macro $::env(TIMING_MACROS) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# a port load set after the parasitics is timed wrongly until they are read
# again, and only the top's own nets reach its ports
read_spef $::env(TIMING_TOP_SPEF)

# slack
file mkdir $reports
foreach {check side} {setup max hold min} {
  set file $reports/${mode}_${corner}_$check.txt
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    result 0 $check "no constrained path"
    continue
  }
  set worst [lindex $ends 0]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  result [expr {$wns >= 0}] $check [format "WNS %.1f ps, TNS %.1f ps, worst path %s to %s (%s)" \
    $wns $tns $from $to [file tail $file]]
}

# a register whose clock pin toggles but takes no active edge has no check at
# all. A clock gate with its enable held at 1 passes no rising edge in this
# timer.
set measured {}
foreach pins [dict values [::clock_arrival::latencies]] {
  foreach pin [dict keys $pins] {
    dict set measured $pin 1
  }
}
set held 0
set untimed {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $measured $pin]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
  } else {
    lappend untimed [get_full_name $pin]
  }
}
if {$held} {
  puts "note: $held register clock pins are held at a constant in $mode mode"
}
result [expr {[llength $untimed] == 0}] clocked \
  "[llength $untimed] register clock pins toggle without a clock edge[expr {
    [llength $untimed] ? " ([join [lrange $untimed 0 2] {, }])" : ""}]"

finish
