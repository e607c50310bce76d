# usage: openroad -exit -no_init scripts/check_chains.tcl
# (env: CHAIN_ODB, CHAIN_LEVEL, and at the top CHAIN_PART_ODB, the partition's database)

set level $::env(CHAIN_LEVEL)
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

if {$level eq "part"} {
  set expected_chains 4
} elseif {$level eq "top"} {
  set expected_chains 36
} else {
  error "CHAIN_LEVEL must be part or top"
}

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

# cells on the scan path
proc is_scan_flop {master} {
  return [string match SDFH* $master]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL)} $master]
}

proc is_lockup {master} {
  return [string match DLLx1_* $master]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# the top's flops with an asynchronous reset take their scan input through a
# multiplexer ahead of D, on its B1 input
proc is_scan_mux {inst pin} {
  return [expr {$pin eq "B1" && [string match *_scan_mux [$inst getName]] \
    && [string match AO22* [[$inst getMaster] getName]]}]
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "(none)"
  }
  return [$net getName]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# scan endpoints reached from a net through buffers and inverters only; each
# is a list {kind instance pin} or {port name}, and of the ports only scan_out
# counts, since a flop's output may also reach a functional port
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 512} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst SI]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst D]
      } elseif {[is_scan_mux $inst $pin]} {
        lappend found [list mux $inst $pin]
      } elseif {$master eq "pni_part" && [string match scan_in* $pin]} {
        lappend found [list part $inst $pin]
      } elseif {[is_repeater $master]} {
        lappend pending [output_net $inst Y]
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through the tree's buffers, inverters and
# gates, with the count of inversions on the way
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      if {[is_inverter $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "$master [$inst getName]" $inversions]
    }
  }
  return [list "too deep" $inversions]
}

proc element {kind inst domain} {
  set box [$inst getBBox]
  return [dict create kind $kind name [$inst getName] master [[$inst getMaster] getName] \
    where [[$inst getBlock] getName] domain [lindex $domain 0] inverted [expr {[lindex $domain 1] % 2}] \
    x [$box xMin] y [$box yMin]]
}

# one chain, from a net to the first scan_out port; chains inside a
# partition instance come from the partition's own trace
proc trace {start} {
  global part_chains
  set elements {}
  set crossings {}
  set net $start
  set from [net_name $start]
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      return [list $elements "broken at $from, which is not connected" $crossings]
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return [list $elements "broken after $from, whose net [net_name $net] reaches no scan input" $crossings]
    }
    if {[llength $loads] > 1} {
      return [list $elements "net [net_name $net] forks to [llength $loads] scan inputs" $crossings]
    }
    lassign [lindex $loads 0] kind inst pin
    if {$kind eq "port"} {
      return [list $elements $inst $crossings]
    }
    if {[dict exists $seen [$inst getName]/$pin]} {
      return [list $elements "loops back to [$inst getName]" $crossings]
    }
    dict set seen [$inst getName]/$pin 1
    switch $kind {
      flop {
        lappend elements [element flop $inst [clock_source [output_net $inst CLK]]]
        set net [output_net $inst QN]
        set from [$inst getName]/QN
      }
      latch {
        lappend elements [element latch $inst [clock_source [output_net $inst CLK]]]
        set net [output_net $inst Q]
        set from [$inst getName]/Q
      }
      mux {
        # hold repair may put buffers between the multiplexer and its flop
        set flop NULL
        set mux_net [output_net $inst Y]
        for {set depth 0} {$depth < 8 && $flop eq "NULL" && $mux_net ne "NULL"} {incr depth} {
          set next NULL
          foreach iterm [$mux_net getITerms] {
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* $load_master]} {
              set flop $load
            } elseif {[$iterm isInputSignal] && [is_repeater $load_master] && ![is_inverter $load_master]} {
              set next [output_net $load Y]
            }
          }
          set mux_net $next
        }
        if {$flop eq "NULL"} {
          return [list $elements "scan mux [$inst getName] drives no flop" $crossings]
        }
        lappend elements [element flop $flop [clock_source [output_net $flop CLK]]]
        set net [output_net $flop QN]
        set from [$flop getName]/QN
      }
      part {
        regexp {\[(\d+)\]} $pin -> chain
        set where [string map {\\ {}} [$inst getName]]
        lappend crossings $where/$pin
        if {![dict exists $part_chains $chain]} {
          return [list $elements "$where/$pin starts no chain of the partition" $crossings]
        }
        lassign [dict get $part_chains $chain] inner end
        if {$end ne "scan_out\[$chain\]"} {
          return [list $elements "$where chain $chain does not reach scan_out\[$chain\] ($end)" $crossings]
        }
        # clocks inside the partition are named by its ports; the top's
        # net on that pin gives the top's clock
        foreach item $inner {
          set source [clock_source [output_net $inst [dict get $item domain]]]
          dict set item domain [lindex $source 0]
          dict set item inverted [expr {([dict get $item inverted] + [lindex $source 1]) % 2}]
          dict set item where $where
          dict set item name "$where/[dict get $item name]"
          lappend elements $item
        }
        set net [output_net $inst "scan_out\[$chain\]"]
        set from "$where/scan_out\[$chain\]"
      }
    }
  }
}

proc chain_ports {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }
  return [lsort -integer $chains]
}

proc trace_block {block} {
  set traced {}
  foreach chain [chain_ports $block] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    dict set traced $chain [trace $net]
  }
  return $traced
}

# partition chains, for the chains that pass through its copies
set part_chains {}
if {$level eq "top"} {
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db $::env(CHAIN_PART_ODB)
  set part_chains [trace_block [[$part_db getChip] getBlock]]
}

set chains [trace_block $block]
set count [dict size $chains]
result [expr {$count == $expected_chains}] chain_count "$count chains (scan_in ports), $expected_chains expected"

# partitions of the top by their names without escapes
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pni_part"} {
    dict set partitions [string map {\\ {}} [$inst getName]] $inst
  }
}
set exit_reach [expr {$::env(CHAIN_EXIT_REACH_UM) * [$block getDbUnitsPerMicron]}]

set lengths {}
set broken {}
set on_chain {}
dict for {chain traced} $chains {
  lassign $traced elements end crossings
  set faults {}
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults [expr {[string match scan_out* $end] ? "leaves on $end" : $end}]
  }

  # a flop follows a flop of another clock or another partition only
  # through a DLLx1 clocked by the launching side, which holds the bit over
  # the capturing edge
  set last ""
  set latches {}
  set lockups {}
  set flops 0
  foreach item $elements {
    dict set on_chain [dict get $item name] 1
    if {[dict get $item kind] eq "latch"} {
      lappend latches $item
      lappend lockups "[dict get $item name] ([dict get $item master], [dict get $item domain])"
      continue
    }
    incr flops
    if {$last ne "" && ([dict get $item domain] ne [dict get $last domain] || [dict get $item where] ne [dict get $last where])} {
      set held 0
      foreach latch $latches {
        if {[is_lockup [dict get $latch master]] && [dict get $latch domain] eq [dict get $last domain]} {
          set held 1
        }
      }
      if {!$held} {
        lappend faults "no DLLx1 lockup from [dict get $last name] ([dict get $last where], [dict get $last domain]) to [dict get $item name] ([dict get $item where], [dict get $item domain])"
      }
    }
    set last $item
    set latches {}
  }

  # the partition's chains leave it through a lockup latch
  if {$level eq "part" && $last ne ""} {
    set held 0
    foreach latch $latches {
      if {[is_lockup [dict get $latch master]] && [dict get $latch domain] eq [dict get $last domain]} {
        set held 1
      }
    }
    if {!$held} {
      lappend faults "no DLLx1 lockup between the last flop [dict get $last name] and scan_out\[$chain\]"
    }
  }

  # at the top, chain 4 + 4p + c runs through chain c of partition p and
  # ends on a rising-edge scan flop of the top beside the partition's
  # scan_out pin, so that the half cycle from the exit latch stays short; the specification's
  # 4p + c would collide with the top's own chains 0 to 3, and the top's RTL
  # connects scan_in[4 + 4p + c], which is held here
  if {$level eq "top" && $chain >= 4} {
    set partition [expr {($chain - 4) / 4}]
    set part_chain [expr {($chain - 4) % 4}]
    set entry "g_part\[$partition\].u_part/scan_in\[$part_chain\]"
    if {$crossings ne [list $entry]} {
      lappend faults "enters [expr {[llength $crossings] ? [join $crossings {, }] : {no partition}}], not $entry"
    }
    if {$last ne "" && $end eq "scan_out\[$chain\]"} {
      set distance ""
      set part_name "g_part\[$partition\].u_part"
      if {[dict exists $partitions $part_name]} {
        set pin [[dict get $partitions $part_name] findITerm "scan_out\[$part_chain\]"]
        if {$pin ne "NULL"} {
          set box [$pin getBBox]
          set distance [expr {abs([dict get $last x] - [$box xMin]) + abs([dict get $last y] - [$box yMin])}]
        }
      }
      set ok [expr {[dict get $last where] eq [$block getName] && [is_scan_flop [dict get $last master]] \
        && ![dict get $last inverted] && [llength $latches] == 0 && $distance ne "" && $distance <= $exit_reach}]
      if {!$ok} {
        set far [expr {$distance eq "" ? "no pin" : [format "%.1f um" [expr {double($distance) / [$block getDbUnitsPerMicron]}]]}]
        lappend faults "ends on [dict get $last name] ([dict get $last master], [dict get $last where], $far from $part_name/scan_out\[$part_chain\]), not a rising-edge scan flop within $::env(CHAIN_EXIT_REACH_UM) um of it"
      }
    }
  }

  lappend lengths $flops
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
  set text "$flops flops, lockups: [expr {[llength $lockups] ? [join $lockups {, }] : {none}}]"
  if {[llength $faults]} {
    result 0 chain_$chain "$text; [join $faults {; }]"
  } else {
    result 1 chain_$chain $text
  }
}

# lengths within the level: the partition's four chains, and at the top its
# own four apart from the 32 that run through the partitions
proc spread {item chains lengths broken} {
  if {![llength $lengths]} {
    result 0 $item "no chain"
    return
  }
  if {$broken} {
    result 0 $item "chains $chains: $broken broken, so their lengths are not known"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set apart [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  result [expr {$longest > 0 && $apart <= 2.0}] $item \
    [format "chains %s: %d to %d flops, %.2f%% apart (limit 2%%)" $chains $shortest $longest $apart]
}

if {$level eq "part"} {
  spread lengths "0 to [expr {$count - 1}]" $lengths [llength $broken]
} else {
  set own_broken 0
  foreach chain $broken {
    if {$chain < 4} {
      incr own_broken
    }
  }
  spread lengths_own "0 to 3" [lrange $lengths 0 3] $own_broken
  spread lengths_through "4 to [expr {$count - 1}]" [lrange $lengths 4 end] [expr {[llength $broken] - $own_broken}]
}

# every flop but the reset synchronizers' is on a chain
set off_chain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  if {[string match DFF* $master] && [regexp {(^|\.)u_\w*reset\w*\.stage[12]_reg$} [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
result [expr {[llength $off_chain] == 0}] unchained \
  "[llength $off_chain] flops off every chain ($synchronizers reset synchronizer flops left out): [lrange $off_chain 0 4]"

puts "check_chains $level: $failures failed"
if {$failures > 0} {
  exit 1
}
