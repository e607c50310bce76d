# logic power of one level during MBIST, from the gate-level run's activity

set design $::env(POWER_DESIGN)
set estimated [expr {$::env(POWER_SPEF) eq "placement"}]
set inputs [list $::env(POWER_ODB) $::env(POWER_VCD)]
if {!$estimated} {
  lappend inputs $::env(POWER_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "MBIST POWER FAIL $design: missing $path"
    exit 1
  }
}

# views at the power corner
foreach lib $::env(POWER_LIBS) {
  if {![file exists $lib]} {
    puts "MBIST POWER FAIL $design: missing $lib"
    exit 1
  }
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# the SPEF may name its own hierarchy divider; POWER_SPEF=placement takes
# estimates for a database that is not routed yet, never for sign-off
if {$estimated} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
}

# ports as sign-off's power check sets them, without clocks
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell $::env(POWER_DRIVER) -pin Y -input_transition_rise 0 -input_transition_fall 0 $port
  } elseif {$direction eq "output"} {
    set_load -pin_load $::env(POWER_LOAD_PF) $port
  }
}

# activity of each net of the design's scope: transitions a second and
# the share of time at 1, as sign-off's power check sets them on pins
proc read_activity {path scope} {
  set file [open $path r]
  set wanted [split $scope /]
  set stack {}
  set unit 1e-12
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$timescale} {
        while {![string match {*$end*} $line] && [gets $file more] >= 0} {
          append line " " $more
        }
        if {![regexp {(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> count scale]} {
          error "$path: no time scale"
        }
        set unit [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $scale]}]
      }
      {$scope} { lappend stack [lindex $words 2] }
      {$upscope} { set stack [lrange $stack 0 end-1] }
      {$var} {
        if {$stack ne $wanted} {
          continue
        }
        lassign $words - - width code name range
        set name [string map {\\ {}} $name]
        if {$width == 1} {
          if {[string match {\[*\]} $range]} {
            append name $range
          }
          lappend names($code) [list $name]
        } else {
          regexp {\[(\d+):(\d+)\]} $range -> msb lsb
          set bits {}
          for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
            lappend bits "$name\[$bit\]"
          }
          lappend names($code) $bits
        }
      }
      {$enddefinitions} { break }
    }
  }

  # per bit and code: value, time of the last change, time at 1, transitions;
  # a code may hold any printable character, so the bit goes first
  set now 0
  while {[gets $file line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      set now [string range $line 1 end]
      continue
    }
    if {$first eq "b"} {
      lassign [split $line] value code
      set value [string range $value 1 end]
    } elseif {$first in {0 1 x z}} {
      set value $first
      set code [string range $line 1 end]
    } else {
      continue
    }
    if {![info exists names($code)]} {
      continue
    }
    set width [llength [lindex $names($code) 0]]
    set value [string map {x 0 z 0} [format %0*s $width $value]]
    for {set bit 0} {$bit < $width} {incr bit} {
      set key "$bit $code"
      set new [string index $value $bit]
      if {![info exists level($key)]} {
        set level($key) $new
        set since($key) $now
        set high($key) 0
        set toggles($key) 0
      } elseif {$new ne $level($key)} {
        if {$level($key)} {
          set high($key) [expr {$high($key) + $now - $since($key)}]
        }
        set level($key) $new
        set since($key) $now
        incr toggles($key)
      }
    }
  }
  close $file

  set span [expr {$now * $unit}]
  if {$span <= 0} {
    error "$path spans no time"
  }
  set activity [dict create]
  foreach key [array names level] {
    regexp {^(\d+) (.*)$} $key -> bit code
    if {$level($key)} {
      set high($key) [expr {$high($key) + $now - $since($key)}]
    }
    set density [expr {$toggles($key) / $span}]
    set duty [expr {double($high($key)) / $now}]
    foreach bits $names($code) {
      dict set activity [lindex $bits $bit] [list $density $duty]
    }
  }
  return [list $activity $span]
}

lassign [read_activity $::env(POWER_VCD) $::env(POWER_SCOPE)] activity span
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}

# on every pin of each net, as sign-off's check sets it
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name [$pin net]]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    dict set nets $name 1
  }
}
puts [format "activity: %d nets over %.1f ns from %s" [dict size $nets] [expr {$span * 1e9}] $::env(POWER_VCD)]

# every counted pin must carry the run's activity; a pin left to the
# default activity would make the figure a guess
set logic_w 0.0
set excluded_w 0.0
set counted 0
set unannotated {}
set unmodelled [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set skip 0
  foreach pattern $::env(POWER_EXCLUDE) {
    if {[string match $pattern $cell]} {
      set skip 1
    }
  }
  if {$skip} {
    set excluded_w [expr {$excluded_w + [lindex $power 3]}]
    continue
  }
  # physical cells have no view and no output; a logic cell without a view
  # would drop out of the figure unseen
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        dict set unmodelled $cell 1
      }
    }
    continue
  }
  set logic_w [expr {$logic_w + [lindex $power 3]}]
  incr counted
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}

set file [open $::env(POWER_OUT).pins w]
foreach pin $unannotated {
  puts $file $pin
}
close $file
puts [format "%s: %d cells, logic %.3f mW, excluded (%s) %.3f mW, %d pins without activity" \
  $design $counted [expr {$logic_w * 1e3}] $::env(POWER_EXCLUDE) [expr {$excluded_w * 1e3}] [llength $unannotated]]
if {[dict size $unmodelled] > 0} {
  puts "MBIST POWER FAIL $design: no Liberty view for [join [dict keys $unmodelled]]"
  exit 1
}
if {[llength $unannotated] > 0} {
  puts "MBIST POWER FAIL $design: [llength $unannotated] pins have no activity from the run, listed in $::env(POWER_OUT).pins"
  exit 1
}

set file [open $::env(POWER_OUT) w]
puts $file [format "%s %.3f" $design [expr {$logic_w * 1e3}]]
close $file
