source flow/top_load.tcl
open_stage 3_place

set db [ord::get_db]
set block [ord::get_db_block]
set tag [lindex $::env(TOP_VT_TAG) 0]
set chains $::env(TOP_STITCH_CHAINS)
set core [$block getCoreArea]
set scan_en [[$block findBTerm scan_en] getNet]

# scan elements
# each scan input on a tie is an SDFH's SI or the B1 of a TAP flop's scan
# multiplexer; the element is the flop, which drives the chain from QN
set tie_nets {}
set scan_pin {}
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]]} {
    continue
  }
  dict set tie_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      dict set scan_pin [$inst getName] $iterm
    } elseif {[string match AO22* $master] && $pin eq "B1"} {
      set flop ""
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match DFFASRHQN* [[[$load getInst] getMaster] getName]]} {
          set flop [$load getInst]
        }
      }
      if {$flop eq ""} {
        error "scan multiplexer [$inst getName] drives no asynchronous-reset flop"
      }
      dict set scan_pin [$flop getName] $iterm
    } else {
      error "scan tie [$net getName] reaches [$inst getName]/$pin"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $scan_pin [$inst getName]]} {
    error "scan flop [$inst getName] has no tied scan input"
  }
}
set count [dict size $scan_pin]
if {$count < $chains} {
  error "$count scan flops for $chains chains"
}

# clock domain of each flop, traced from its clock pin to a port, and
# whether an odd number of inverters makes it a falling-edge flop
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set inverted [expr {$inverted ^ [string match INV* $master]}]
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

set domains {tck aclk clk}
set members {}
set falling {}
dict for {name iterm} $scan_pin {
  set inst [$block findInst $name]
  lassign [clock_port $inst] port inverted
  if {$port ni $domains} {
    error "$name is clocked from $port"
  }
  dict lappend members $port $inst
  if {$inverted} {
    dict set falling $name 1
  }
}

# placement order
# a serpentine over bands of rows in each domain, from the south edge up;
# the small TAP and register-interface domains in the south strip go first,
# so that the chains change domain three times in all (below)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {sqrt(3.0 * [$core dx] * [$core dy] / $count)}]
set band_rows [expr {max(1, round($band_height / $row_height))}]
set order {}
set domain_of {}
foreach domain $domains {
  if {![dict exists $members $domain]} {
    continue
  }
  set keyed {}
  foreach inst [dict get $members $domain] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set band [expr {$row / $band_rows}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $row [$inst getName]]
  }
  set rising {}
  set late {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
    set name [lindex $key 3]
    dict set domain_of $name $domain
    if {[dict exists $falling $name]} {
      lappend late $name
    } else {
      lappend rising $name
    }
  }
  # falling-edge flops (TDO and tdo_oe) follow the domain's first rising
  # one, since a chain that starts or ends on one loses half the scan
  # period to the tester's half-period budget
  if {[llength $late] && ![llength $rising]} {
    error "the $domain domain has only falling-edge flops"
  }
  set order [concat $order [lrange $rising 0 0] $late [lrange $rising 1 end]]
}

# the clk flop nearest scan_in[0] opens chain 0: a scan port is timed
# against clk in the functional modes, and a first flop of tck or aclk
# would turn its half scan period into a crossing of one core period
set pin [[$block findBTerm "scan_in\[0\]"] getBBox]
set opener ""
foreach name $order {
  if {[dict get $domain_of $name] ne "clk" || [dict exists $falling $name]} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
  if {$opener eq "" || $distance < $nearest} {
    set opener $name
    set nearest $distance
  }
}
set index [lsearch -exact $order $opener]
set order [concat [list $opener] [lreplace $order $index $index]]

# four runs of the order, lengths differing by one at most
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend chain_flops [lrange $order $first $last]
}

# sign-off's crossing check fails a chain that leaves a domain, or ends, on a
# synchronizer's first stage, since that stage would then feed a cell in
# another domain; the last other flop of the domain's run moves behind it
proc first_stage {name} {
  return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?_reg$} $name]
}
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $chain_flops $chain]
  for {set last 0} {$last < [llength $names]} {incr last} {
    set domain [dict get $domain_of [lindex $names $last]]
    set next [lindex $names [expr {$last + 1}]]
    if {$next ne "" && [dict get $domain_of $next] eq $domain} {
      continue
    }
    if {![first_stage [lindex $names $last]]} {
      continue
    }
    set index $last
    while {$index >= 0 && [dict get $domain_of [lindex $names $index]] eq $domain &&
           [first_stage [lindex $names $index]]} {
      incr index -1
    }
    if {$index < 0 || [dict get $domain_of [lindex $names $index]] ne $domain} {
      error "chain $chain leaves the $domain domain on a run of synchronizer first stages"
    }
    set flop [lindex $names $index]
    set names [linsert [lreplace $names $index $index] $last $flop]
    incr moved
  }
  lset chain_flops $chain $names
}

set lengths {}
foreach names $chain_flops {
  lappend lengths [llength $names]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.02 * $longest} {
  error "chain lengths $lengths differ by more than 2%"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the tie in front of a scan_out port goes, and the port's buffer takes the
# chain; a port without a buffer gets one
proc port_input {name} {
  global block db tag
  set bterm [$block findBTerm $name]
  set out_net [$bterm getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tied_net [[$buffer findITerm A] getNet]
    set tie [$tied_net getFirstOutput]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      error "$name is not tied low"
    }
    if {[llength [$tied_net getITerms]] > 2} {
      error "the tie of $name drives other loads"
    }
    odb::dbInst_destroy [$tie getInst]
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $tied_net
    return [$buffer findITerm A]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "$name is not tied low"
  }
  odb::dbInst_destroy [$driver getInst]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$tag] [string map {[ _ ] ""} $name]_buffer]
  [$buffer findITerm Y] connect $out_net
  set pin [$bterm getBBox]
  place_near $buffer [$pin xMin] [$pin yMin]
  return [$buffer findITerm A]
}

# the scan_in ports of the top's chains reach nothing yet, or only the
# buffer that placement gave every port, and get a buffer unless they have one
proc port_output {name} {
  global block db tag
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    set buffered [[$buffer findITerm Y] getNet]
    if {[string match BUF* [[$buffer getMaster] getName]] && [[lindex $loads 0] isInputSignal] &&
        ($buffered eq "NULL" || [llength [$buffered getITerms]] == 1)} {
      if {$buffered eq "NULL"} {
        set buffered [odb::dbNet_create $block [string map {[ _ ] ""} $name]_buffered]
        [$buffer findITerm Y] connect $buffered
      }
      return $buffered
    }
  }
  if {[llength $loads] > 0} {
    error "$name already has loads"
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$tag] [string map {[ _ ] ""} $name]_buffer]
  set buffered [odb::dbNet_create $block [string map {[ _ ] ""} $name]_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  place_near $buffer [$pin xMin] [$pin yMin]
  return $buffered
}

# stitching of the top's chains
# a DLLx1 stands wherever the chain passes from one clock domain to another;
# it is clocked by the launching domain and open while that clock is low, so
# the next domain's flop keeps half a period of hold
set latch_master [$db findMaster DLLx1_ASAP7_75t_$tag]
set lockups {}
set latch_index 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_output "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  set position 0
  foreach name [lindex $chain_flops $chain] {
    set inst [$block findInst $name]
    set domain [dict get $domain_of $name]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_top_$latch_index]
      set latch_net [odb::dbNet_create $block scan_lockup_top_${latch_index}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm $previous_domain] getNet]
      [$latch findITerm Q] connect $latch_net
      set box [$previous_inst getBBox]
      place_near $latch [$box xMax] [$box yMin]
      set previous $latch_net
      dict lappend lockups $chain [list [$latch getName] $previous_domain $domain $position]
      incr latch_index
    }
    set iterm [dict get $scan_pin $name]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
    set previous_domain $domain
    set previous_inst $inst
    incr position
  }
  [port_input "scan_out\[$chain\]"] connect $previous
}

# partition chains
# chain c of partition p leaves through a lockup latch inside the partition,
# which changes on the falling edge; one rising-edge scan flop restores the
# full half period for the tester, and it takes the same bit in shift and
# capture. The flop stands beside the partition's pin in the middle channel,
# since the half cycle from the latch reached it in the south strip only
# with 75 ps to spare at SS in top-final-2 (across the die from the north row)
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$tag]
set clock_net [[$block findBTerm clk] getNet]
set exits {}
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part && [regexp {g_part\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set parts $index $inst
  }
}
if {[dict size $parts] != 8} {
  error "[dict size $parts] partitions found"
}
foreach index [lsort -integer [dict keys $parts]] {
  set partition [dict get $parts $index]
  for {set chain 0} {$chain < 4} {incr chain} {
    set number [expr {4 + 4 * $index + $chain}]
    set iterm [$partition findITerm "scan_out\[$chain\]"]
    if {$iterm eq "NULL"} {
      error "[$partition getName] has no scan_out\[$chain\]"
    }
    if {[$iterm getNet] ne "NULL"} {
      error "[$partition getName]/scan_out\[$chain\] is already connected"
    }
    set exit_net [odb::dbNet_create $block part_scan_out_$number]
    $iterm connect $exit_net
    set flop [odb::dbInst_create $block $flop_master scan_exit_$number]
    [$flop findITerm SI] connect $exit_net
    [$flop findITerm D] connect $exit_net
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm CLK] connect $clock_net
    [port_input "scan_out\[$number\]"] connect [output_net $flop]
    set pin [$iterm getBBox]
    set outline [$partition getBBox]
    set halo [dbu $::env(TOP_PART_HALO_UM)]
    if {[$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
      set y [expr {[$outline yMax] + $halo}]
    } else {
      set y [expr {[$outline yMin] - $halo - [$flop_master getHeight]}]
    }
    place_near $flop [$pin xMin] $y
    lappend exits [list $number [$partition getName] $chain [$flop getName]]
  }
}

# ties of the scan inputs, now without loads
set ties_removed 0
dict for {name net} $tie_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "tie net $name still has a load"
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr ties_removed
  }
  odb::dbNet_destroy $net
}

# scan enable tree
# every mode holds scan_en by case analysis, so placement left its 5,000
# loads on one net; its buffer tree, and the long scan nets of the chains,
# are built here with the case analysis lifted
read_mode_sdc $::env(TOP_STITCH_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
set repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set scan_en_loads [llength [$scan_en getITerms]]

# legalization of the new cells
detailed_placement
check_placement -verbose

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# each chain traced from its port through flops, latches and buffers to
# its scan_out port; repair buffers may stand anywhere on the way, so each
# step follows every buffer and must reach exactly one scan input or port
proc scan_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match AO22* $master] && $pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found [list flop [$load getInst]]
          }
        }
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set latches {}
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      error "chain $chain: net [$net getName] reaches [llength $next] scan inputs"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      lappend latches [$item getName]
      set net [[$item findITerm Q] getNet]
    } else {
      lappend traced [$item getName]
      set net [[$item findITerm QN] getNet]
    }
  }
  if {[$item getName] ne "scan_out\[$chain\]"} {
    error "chain $chain leaves on [$item getName]"
  }
  if {$traced ne [lindex $chain_flops $chain]} {
    error "chain $chain traces [llength $traced] flops, not its [llength [lindex $chain_flops $chain]] in order"
  }
  set expected {}
  if {[dict exists $lockups $chain]} {
    set expected [lmap entry [dict get $lockups $chain] {lindex $entry 0}]
  }
  if {$latches ne $expected} {
    error "chain $chain passes latches {$latches}, not {$expected}"
  }
}
foreach exit $exits {
  lassign $exit number partition chain flop
  set next [scan_next [[[$block findInst $partition] findITerm "scan_out\[$chain\]"] getNet]]
  if {[llength $next] != 1 || [[lindex $next 0 1] getName] ne $flop} {
    error "$partition/scan_out\[$chain\] does not reach $flop alone"
  }
  set next [scan_next [[[$block findInst $flop] findITerm QN] getNet]]
  if {[llength $next] != 1 || [[lindex $next 0 1] getName] ne "scan_out\[$number\]"} {
    error "$flop does not reach scan_out\[$number\]"
  }
}

save_stage 4_1_stitch

# reports
set reports $out/reports
set file [open $reports/scan_chains.txt w]
puts $file "chain position instance domain"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach name [lindex $chain_flops $chain] {
    puts $file "$chain $position $name [dict get $domain_of $name]"
    incr position
  }
}
foreach exit $exits {
  lassign $exit number partition chain flop
  puts $file "$number 0 $partition/scan_out\[$chain\] partition"
  puts $file "$number 1 $flop clk"
}
close $file

set file [open $reports/4_1_stitch.txt w]
puts $file "scan_flops $count"
dict for {domain insts} $members {
  puts $file "domain_${domain}_flops [llength $insts]"
}
puts $file "falling_edge_flops [dict size $falling]"
puts $file "band_rows $band_rows"
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $chain_flops $chain]
  set latches {}
  if {[dict exists $lockups $chain]} {
    set latches [dict get $lockups $chain]
  }
  puts $file "chain_$chain [llength $names] [lindex $names 0] [lindex $names end] lockups [llength $latches]"
  foreach latch $latches {
    lassign $latch latch_name from to position
    puts $file "lockup $chain $latch_name $from $to after_flop [expr {$position - 1}]"
  }
}
puts $file [format "length_spread_pct %.2f" [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $file "first_stage_moves $moved"
puts $file "scan_ties_removed $ties_removed"
puts $file "repair_buffers $repair_buffers"
puts $file "scan_en_port_loads $scan_en_loads"
foreach exit $exits {
  lassign $exit number partition chain flop
  puts $file "chain_$number $partition/scan_out\[$chain\] exit_flop $flop"
}
close $file
