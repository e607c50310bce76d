set platform $::env(PLATFORM_DIR)
set work $::env(WIRE_RC_WORK)
set python $::env(WIRE_RC_PYTHON)
file mkdir $work
foreach tag {steiner kit trial calibrated} {
  file delete $work/place_$tag.spef $work/route_$tag.spef
}

foreach name [list $::env(WIRE_RC_ODB) $::env(WIRE_RC_SPEF) $::env(WIRE_RC_SDC)] {
  if {![file readable $name]} {
    error "cannot read $name"
  }
}

source $platform/liberty_suppressions.tcl
foreach lib $::env(WIRE_RC_LIBS) {
  read_liberty $lib
}
read_db $::env(WIRE_RC_ODB)

# the routed database has its tree, so the clocks are propagated and the
# estimator takes their nets in
set ::clock_tree_built 1
read_sdc $::env(WIRE_RC_SDC)
set_routing_layers -signal $::env(WIRE_RC_SIGNAL_LAYERS) -clock $::env(WIRE_RC_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing layers and the cut layers above the first
set metals {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [llength $metals] > 0} {
    lappend cuts [$layer getName]
  }
}

# clock nets as the estimator takes them: a net of the tree that drives no
# register's clock pin gets the clock wire figure, and a leaf net gets the
# signal figure like any other net
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  set kind tree
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
      error "the timer has no pin [$iterm getName]"
    }
    if {[get_property $pin is_register_clock]} {
      set kind leaf
      break
    }
  }
  dict set clock_nets [$net getName] $kind
}
if {[dict size $clock_nets] == 0} {
  error "$::env(WIRE_RC_SDC) gives no clock net"
}

# routed length per layer and vias per cut layer, from each net's wire
set table [open $work/nets.tsv w]
puts $table [join [concat net kind pins [lmap metal $metals {string cat $metal _um}] \
  [lmap cut $cuts {string cat $cut _vias}]] \t]
set unrouted 0
set decoder [odb::dbWireDecoder]
set path_starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set vias_coded [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }

  set length [dict create]
  set vias [dict create]
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_starts} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr length $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in $vias_coded} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
      set layer [[$decoder getLayer] getName]
    }
  }

  set kind [expr {[dict exists $clock_nets [$net getName]] ? [dict get $clock_nets [$net getName]] : "signal"}]
  set row [list [$net getName] $kind [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach metal $metals {
    lappend row [format %.3f [expr {[dict exists $length $metal] ? double([dict get $length $metal]) / $dbu : 0.0}]]
  }
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $table [join $row \t]
}
odb::delete_dbWireDecoder $decoder
close $table
puts "nets without a routed wire: $unrouted"

proc write_estimates {tag} {
  estimate_parasitics -placement -spef_file $::work/place_$tag.spef
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing -spef_file $::work/route_$tag.spef
  } else {
    puts "the database holds no global-route guides, so no routing estimate"
  }
}

# fit and generated file
# the placement estimate with the kit's file gives each net's Steiner
# length. A trial estimate with the generated file then shows the via stack
# that the estimator adds at each pin, which depends on the via figures, and
# the second fit takes it off the wire resistance.
set run [list $python scripts/gen_wire_rc.py]
set common [list --nets $work/nets.tsv --extracted $::env(WIRE_RC_SPEF) \
  --min-length $::env(WIRE_RC_MIN_LENGTH_UM)]
set fit [list {*}$run fit {*}$common --kit $platform/setRC.tcl --place $work/place_steiner.spef \
  --level $::env(WIRE_RC_LEVEL) --run $::env(WIRE_RC_RUN) --report $work/fit.txt --out $::env(WIRE_RC_OUT)]

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $work/place_steiner.spef
exec {*}$fit >@ stdout 2>@ stderr

source $::env(WIRE_RC_OUT)
estimate_parasitics -placement -spef_file $work/place_trial.spef
exec {*}$fit --trial $work/place_trial.spef >@ stdout 2>@ stderr

source $::env(WIRE_RC_OUT)
write_estimates calibrated

# estimates with the kit's figures, as the flow sets them
# the clock stages give clock wires M5's figures in place of the kit's clock
# figure. The estimator then keeps M5 for the via stack at each clock pin
# even after a later set_wire_rc, so these estimates come last.
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(WIRE_RC_KIT_CLOCK_LAYER)
write_estimates kit

set estimates {}
foreach tag {kit calibrated} {
  foreach kind {place route} {
    if {[file exists $work/${kind}_$tag.spef]} {
      lappend estimates --estimate ${kind}_$tag=$work/${kind}_$tag.spef
    }
  }
}
exec {*}$run compare {*}$common {*}$estimates --clock-pair $work/place_steiner.spef $work/place_kit.spef \
  --report $work/compare.txt >@ stdout 2>@ stderr
