source flow/top_corners.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_ROUTE_SDC)

set block [ord::get_db_block]
set reports $out/reports
if {![grt::have_routes]} {
  error "5_1_grt holds no global route"
}

# detailed routing, on the layers of the global route
set_routing_layers -signal M2-M7 -clock $::env(TOP_ROUTE_CLOCK_LAYERS)
set_thread_count $::env(NUM_THREADS)
set passes {}
if {$::env(TOP_ROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(TOP_ROUTE_END_ITER)]
}
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -verbose 1 {*}$passes
set violations [drt::detailed_route_num_drvs]

# a few violations that the passes leave in place are routed again; in run
# top-final-14 one M6 short against a partition's cover stayed from the 21st
# pass to the 64th
lassign [route_again $reports/5_2_route_drc.rpt $passes $violations] violations retries

# antennas
# the kit's LEF has no antenna rules, so this finds nothing unless the rules
# change
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]

# every signal net routed, and none above M7
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set layers [$tech getLayers]
set lengths [lrepeat [llength $layers] 0]
set unrouted {}
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set index 0
  foreach length [drt::route_layer_lengths $wire] {
    lset lengths $index [expr {[lindex $lengths $index] + $length}]
    if {$length > 0 && [[lindex $layers $index] getRoutingLevel] > $top_level} {
      lappend above [$net getName]
    }
    incr index
  }
}
set wire_length 0
foreach length $lengths layer $layers {
  if {[$layer getRoutingLevel] > 0} {
    incr wire_length $length
  }
}

set file [open $reports/5_2_route_summary.txt w]
puts $file "router_violations $violations"
puts $file "route_retries $retries"
puts $file "antenna_violations $antennas"
puts $file "unrouted_nets [llength $unrouted]"
puts $file "nets_above_M7 [llength $above]"
puts $file [format "wire_length_um %.0f" [um $wire_length]]
foreach length $lengths layer $layers {
  if {[$layer getRoutingLevel] > 0 && $length > 0} {
    puts $file [format "wire_length_%s_um %.0f" [$layer getName] [um $length]]
  }
}
close $file

if {$violations > 0 || $antennas > 0 || [llength $unrouted] || [llength $above]} {
  write_db $out/5_2_route_failed.odb
  error "routing leaves $violations router violations, $antennas antenna violations,\
    [llength $unrouted] unrouted nets ([lrange $unrouted 0 4]) and [llength $above] nets above M7"
}

save_stage 5_2_route
