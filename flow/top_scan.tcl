source flow/top_load.tcl
open_stage 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set tag [lindex $::env(TOP_VT_TAG) 0]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en drives nothing"
}

# scan flops
# as in the partition, each DFFHQNxN becomes the SDFHxN of the same drive and
# threshold, which has the same QN output
set swapped 0
set scan_inputs {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  dict set scan_inputs $inst_name SI
  incr swapped
}

# flops with an asynchronous reset
# the kit has no scan flop with one, so the TAP's flops take a multiplexer in
# front of D (scan_en selects the scan input); the reset synchronizers stay
# off the chains, as the only flops that do
set mux_master [$db findMaster AO22x1_ASAP7_75t_$tag]
set inverter_master [$db findMaster INVx2_ASAP7_75t_$tag]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
set scan_en_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_en
[$inverter findITerm Y] connect $scan_en_n
set muxed 0
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set inst_name [$inst getName]
  if {[regexp {(^|\.)u_\w*reset\w*\.stage[12]_reg$} $inst_name]} {
    lappend synchronizers $inst_name
    continue
  }
  set data [$inst findITerm D]
  set data_net [$data getNet]
  set mux [odb::dbInst_create $block $mux_master ${inst_name}_scan_mux]
  set mux_net [odb::dbNet_create $block ${inst_name}_scan_d]
  $data disconnect
  [$mux findITerm A1] connect $data_net
  [$mux findITerm A2] connect $scan_en_n
  [$mux findITerm B2] connect $scan_en
  [$mux findITerm Y] connect $mux_net
  $data connect $mux_net
  dict set scan_inputs ${inst_name}_scan_mux B1
  incr muxed
}
set stages {}
foreach name $synchronizers {
  regexp {^(.*)\.stage[12]_reg$} $name -> synchronizer
  dict lappend stages $synchronizer $name
}
if {![dict size $stages]} {
  error "no reset synchronizer found"
}
dict for {synchronizer flops} $stages {
  if {[llength $flops] != 2} {
    error "reset synchronizer $synchronizer has [llength $flops] flops"
  }
}

# clock gates take scan_en on their test enable, so that shift reaches every flop
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# one tie for each constant input, as the timer and router expect
foreach {cell port} [list TIELOx1_ASAP7_75t_$tag L TIEHIx1_ASAP7_75t_$tag H] {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$port
}

# scan inputs wait for the stitcher, which runs after placement in placement
# order; until then they are tied low, one tie to each run of flops in name
# order, so that the bits of a register share one
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tag]
set group_size $::env(TOP_TIE_GROUP)
set group 0
foreach name [lsort -dictionary [dict keys $scan_inputs]] {
  set iterm [[$block findInst $name] findITerm [dict get $scan_inputs $name]]
  if {$group % $group_size == 0} {
    set index [expr {$group / $group_size}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
    set tie_net [odb::dbNet_create $block scan_tie_$index]
    [$tie findITerm L] connect $tie_net
  }
  $iterm connect $tie_net
  incr group
}

global_connect

set file [open $out/reports/3_1_scan.txt w]
puts $file "scan_flops $swapped"
puts $file "muxed_async_flops $muxed"
puts $file "reset_synchronizers [dict size $stages]"
puts $file "clock_gates $gates"
puts $file "scan_input_ties [expr {($group + $group_size - 1) / $group_size}]"
close $file

save_stage 3_1_scan
