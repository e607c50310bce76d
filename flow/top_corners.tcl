# the stages from the clock tree on repair and report the slow and fast
# corners in one session; the shared loader reads each view without a
# corner, so its reads go to the slow corner here and the fast views follow
define_corners slow fast
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner slow $file
}
source flow/top_load.tcl
rename read_liberty {}
rename read_liberty_any read_liberty

foreach lib [concat $::env(TOP_FAST_LIBS) $::env(TOP_PART_FAST_LIB)] {
  read_liberty -corner fast $lib
}
if {$repair_vt} {
  foreach lib $::env(TOP_REPAIR_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# the partition's clock insertion at each corner, as its timing view gives it
# (the latest of its registers, rising edge)
proc part_insertion_ps {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "$lib gives no max_clock_tree_path for clk"
  }
  return $value
}
set part_insertion [dict create slow [part_insertion_ps $::env(TOP_PART_LIB)] fast [part_insertion_ps $::env(TOP_PART_FAST_LIB)]]

proc mean {values} {
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

# clock arrivals in ps, keyed clock,corner: the registers of each clock, and
# under "part" the partitions' registers, taken as their clk pin plus the
# view's insertion
proc clock_arrivals {} {
  global part part_insertion
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [list $part]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend found $clock,$corner [sta::time_sta_ui $time]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $part} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/clk]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend found part,$corner [expr {[sta::time_sta_ui $time] + [dict get $part_insertion $corner]}]
      }
    }
  }
  return $found
}

# one line a clock and corner: min, mean, max, skew and the largest distance
# from the mean
proc arrival_lines {found} {
  set lines {}
  foreach corner {slow fast} {
    foreach name {clk aclk tck part} {
      if {![dict exists $found $name,$corner]} {
        continue
      }
      set values [dict get $found $name,$corner]
      set average [mean $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "latency_%s_%s_ps min %.1f mean %.1f max %.1f skew %.1f from_mean %.1f count %d" \
        $name $corner $low $average $high [expr {$high - $low}] [expr {max($high - $average, $average - $low)}] \
        [llength $values]]
    }
    if {[dict exists $found part,$corner] && [dict exists $found clk,$corner]} {
      lappend lines [format "part_minus_clk_%s_ps %.1f" $corner \
        [expr {[mean [dict get $found part,$corner]] - [mean [dict get $found clk,$corner]]}]]
    }
  }
  return $lines
}

# registers on the top's port paths, found through the enabled arcs, and
# their largest distance from their clock's mean at each corner
proc port_register_lines {} {
  global part
  set inputs [get_ports -filter "direction == input" {s_axis_iq_* s_axil_* tms tdi}]
  set outputs [get_ports -filter "direction == output" {m_axis_iq_* s_axil_* tdo tdo_oe}]
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]]
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  set lines {}
  dict for {clock pins} [::clock_arrival::latencies [list $part]] {
    set all {}
    set ported {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend all $corner [sta::time_sta_ui $time]
        if {[dict exists $names [get_full_name [$pin instance]]]} {
          dict lappend ported $corner [sta::time_sta_ui $time]
        }
      }
    }
    dict for {corner values} $ported {
      set average [mean [dict get $all $corner]]
      set apart 0.0
      foreach value $values {
        set apart [expr {max($apart, abs($value - $average))}]
      }
      lappend lines [format "port_registers_%s_%s_ps from_mean %.1f count %d" $clock $corner $apart [llength $values]]
    }
  }
  return $lines
}
