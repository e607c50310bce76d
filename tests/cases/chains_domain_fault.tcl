# writes a copy of a partition database with one chained flop clocked from a new input port
read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      set flop $inst
      break
    }
  }
}
if {$flop eq "NULL"} {
  error "no flop follows another on a chain"
}
set net [odb::dbNet_create $block fault_clock]
set port [odb::dbBTerm_create $net fault_clock]
$port setIoType INPUT
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $net
puts "fault: [$flop getName] clocked from fault_clock"
write_db $::env(FAULT_ODB_OUT)
