source flow/load.tcl
open_stage 3_place

set db [ord::get_db]
set block [ord::get_db_block]
set tag [lindex $::env(PART_VT_TAG) 0]
set chains $::env(STITCH_CHAINS)

# scan flops and the ties on their scan inputs
set flops {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ![string match scan_tie_* [$net getName]]} {
    error "[$inst getName]/SI is not on a scan input tie"
  }
  dict set tie_nets [$net getName] $net
  lappend flops $inst
}
set count [llength $flops]
if {$count < $chains} {
  error "$count scan flops for $chains chains"
}

# placement order
# a serpentine over bands of rows, left to right and back; a band near
# sqrt(3 * area / flops) high gives about the shortest chain for flops
# spread evenly
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {sqrt(3.0 * [$core dx] * [$core dy] / $count)}]
set band_rows [expr {max(1, round($band_height / $row_height))}]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set band [expr {$row / $band_rows}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $row [$inst getName]]
}
set order {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
  lappend order [lindex $key 3]
}

# four runs of the order, lengths differing by one at most
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend chain_flops [lrange $order $first $last]
}

# sign-off's crossing check fails a chain that ends on a synchronizer's
# first stage (stage1 in pni_sync), so the last other flop of the run moves
# to its end
proc first_stage {name} {
  return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?_reg$} $name]
}
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $chain_flops $chain]
  if {![first_stage [lindex $names end]]} {
    continue
  }
  set index [expr {[llength $names] - 1}]
  while {$index >= 0 && [first_stage [lindex $names $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
  lset chain_flops $chain $names
  incr moved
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

# stitching
# SDFHx1 has only QN, so every stage inverts; the chain is still a shift
# register, only its pattern is complemented at every other flop
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$tag]
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in or scan_out port for chain $chain"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach name [lindex $chain_flops $chain] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }

  # lockup latch
  # DLLx1 is open while clk is low, so the chain's last bit leaves on the
  # falling edge and the next level's first flop keeps half a period of hold
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net

  # scan_out is tied low, straight or through the synthesized output
  # buffer; both go, and the latch drives the port until the port buffers
  # are put in below
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_buffer [$driver getInst]
    set tied_net [[$out_buffer findITerm A] getNet]
    set driver [$tied_net getFirstOutput]
    odb::dbInst_destroy $out_buffer
    if {[llength [$tied_net getITerms]] > 1} {
      error "the tie of scan_out\[$chain\] drives other loads"
    }
  } else {
    set tied_net ""
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied low"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$tied_net ne ""} {
    odb::dbNet_destroy $tied_net
  }
  [$latch findITerm Q] connect $out_net

  # the latch starts beside the scan_out pin, inside the core
  set pin [$scan_out getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$latch_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$latch_master getHeight])}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend lockups [$latch getName]
}

# ties of the scan inputs, now without loads
set ties_removed 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    error "tie net $name still has $loads loads"
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr ties_removed
  }
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    error "tie [$inst getName] is left"
  }
}

# clock gates with a tied-low enable
# OpenSTA takes such a gate as stopped even while scan_en is high, which
# leaves the shift paths out of its flops untimed; with the enable on
# scan_en as well the gate has the same function and is timed in shift
set scan_en [[$block findBTerm scan_en] getNet]
set gates_retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tied_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  if {[llength [$tied_net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied_net
  }
  incr gates_retied
}

# port buffers
# every port that switches meets one buffer beside its pin; the latch ahead
# of scan_out opens at the falling edge, which leaves about 70 ps for its
# port buffer, so that one is sized for the 10 fF load
read_mode_sdc $::env(PLACE_SDC)
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$tag
set port_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set out_buffer [$db findMaster BUFx6f_ASAP7_75t_$tag]
for {set chain 0} {$chain < $chains} {incr chain} {
  set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  [$driver getInst] swapMaster $out_buffer
}

# legalization of the latches and buffers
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

# each chain traced from its port, flop by flop to the latch and out of
# scan_out; only the port nets may pass through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc through_buffers {net} {
  while {[llength [scan_loads $net]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set traced {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: net [$net getName] reaches [llength $loads] scan inputs"
    }
    set inst [lindex $loads 0]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    lappend traced [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {[$inst getName] ne [lindex $lockups $chain]} {
    error "chain $chain ends on [$inst getName]"
  }
  if {$traced ne [lindex $chain_flops $chain]} {
    error "chain $chain traces [llength $traced] flops, not its [llength [lindex $chain_flops $chain]] in order"
  }
  set net [[$inst findITerm Q] getNet]
  set ports {}
  while {[llength $ports] == 0} {
    set ports [$net getBTerms]
    if {[llength $ports] == 0} {
      set next [through_buffers $net]
      if {$next eq $net} {
        error "chain $chain: [$net getName] leads to no port"
      }
      set net $next
    }
  }
  if {[[lindex $ports 0] getName] ne "scan_out\[$chain\]"} {
    error "chain $chain leaves on [[lindex $ports 0] getName]"
  }
}

save_stage 4_1_stitch

# reports
set file [open $out/reports/scan_chains.txt w]
puts $file "chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach name [lindex $chain_flops $chain] {
    puts $file "$chain $position $name"
    incr position
  }
}
close $file

set file [open $out/reports/4_1_stitch.txt w]
puts $file "scan_flops $count"
puts $file "band_rows $band_rows"
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $chain_flops $chain]
  puts $file "chain_$chain [llength $names] [lindex $names 0] [lindex $names end] [lindex $lockups $chain]"
}
puts $file [format "length_spread_pct %.2f" [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $file "first_stage_moves $moved"
puts $file "scan_ties_removed $ties_removed"
puts $file "port_buffers $port_buffers"
puts $file "clock_gates_retied $gates_retied"
close $file
