# writes a copy of an unstitched top database with every chain stitched in
# name order, a DLLx1 lockup at each change of clock and a flop beside each
# partition chain's exit pin; FAULT_DROP_LOCKUP=1 leaves out the first
# lockup, and FAULT_FAR_EXIT=1 puts the exit flops in the south strip
read_db $::env(FAULT_ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set drop_lockup [expr {[info exists ::env(FAULT_DROP_LOCKUP)] && $::env(FAULT_DROP_LOCKUP)}]
set far_exit [expr {[info exists ::env(FAULT_FAR_EXIT)] && $::env(FAULT_FAR_EXIT)}]

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port behind [$net getName]"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan inputs on the ties left for the stitcher: {input flop domain}
set stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set input [$inst findITerm SI]
    set flop $inst
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set input [$inst findITerm B1]
    set flop NULL
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set flop [$iterm getInst]
      }
    }
  } else {
    continue
  }
  set net [$input getNet]
  if {$net eq "NULL" || ![string match scan_tie_* [$net getName]]} {
    error "[$inst getName] is stitched already"
  }
  lappend stages [list $input $flop [clock_port [[$flop findITerm CLK] getNet]]]
}
set stages [lsort -index 2 $stages]
set count [llength $stages]

proc port_side_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst] Y]
    }
  }
  return $net
}

# scan_out is driven through its port buffer, whose input is retied here
proc drive_port {name net} {
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < 4} {incr chain} {
  set previous [port_side_net "scan_in\[$chain\]"]
  set domain ""
  foreach stage [lrange $stages [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]] {
    lassign $stage input flop stage_domain
    if {$domain ne "" && $stage_domain ne $domain} {
      if {$drop_lockup && $lockups == 0} {
        set drop_lockup 0
      } else {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_top_$lockups]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$block findBTerm $domain] getNet]
        set previous [output_net $latch Q]
        incr lockups
      }
    }
    $input disconnect
    $input connect $previous
    set previous [output_net $flop QN]
    set domain $stage_domain
  }
  drive_port "scan_out\[$chain\]" $previous
}

# partition chains leave through one flop each, at the exit pin
set clock_net [[$block findBTerm clk] getNet]
for {set chain 4} {$chain < 36} {incr chain} {
  set part [$block findInst "g_part\\\[[expr {($chain - 4) / 4}]\\\].u_part"]
  if {$part eq "NULL"} {
    error "no partition for chain $chain"
  }
  set exit [$part findITerm "scan_out\[[expr {($chain - 4) % 4}]\]"]
  set net [odb::dbNet_create $block scan_exit_in_$chain]
  $exit connect $net
  set flop [odb::dbInst_create $block $flop_master scan_exit_$chain]
  [$flop findITerm SI] connect $net
  [$flop findITerm CLK] connect $clock_net
  if {$far_exit} {
    $flop setLocation [expr {4000 + 2000 * $chain}] 1080
  } else {
    set box [$exit getBBox]
    $flop setLocation [$box xMin] [$box yMin]
  }
  $flop setPlacementStatus PLACED
  drive_port "scan_out\[$chain\]" [output_net $flop QN]
}

puts "stitched $count scan inputs, $lockups lockups"
write_db $::env(FAULT_ODB_OUT)
