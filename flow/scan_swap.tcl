source flow/load.tcl
open_stage 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en drives nothing"
}

# scan flops
# OpenROAD's scan_replace crashes on this kit, so each DFFHQNxN becomes the
# SDFHxN of the same drive and threshold, which has the same QN output
set swapped 0
set scan_flops {}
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
  lappend scan_flops $inst_name
  incr swapped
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
  set net [[$inst findITerm [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "H"}]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}

# one tie for each constant input, as the timer and router expect
set tag [lindex $::env(PART_VT_TAG) 0]
foreach {cell port} [list TIELOx1_ASAP7_75t_$tag L TIEHIx1_ASAP7_75t_$tag H] {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$port
}

# scan inputs wait for the stitcher, which runs after placement in placement
# order; until then they are tied low, one tie to each run of flops in name
# order, so that the bits of a register share one
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tag]
set group_size $::env(PLACE_TIE_GROUP)
set group 0
foreach name [lsort -dictionary $scan_flops] {
  set iterm [[$block findInst $name] findITerm SI]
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
puts $file "clock_gates $gates"
puts $file "scan_input_ties [expr {($swapped + $group_size - 1) / $group_size}]"
close $file

save_stage 3_1_scan
