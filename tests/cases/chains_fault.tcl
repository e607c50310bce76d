# writes a copy of a partition database whose chain 2 reaches scan_out[2] past its lockup latch
read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_2]
if {$latch eq "NULL"} {
  error "no scan_lockup_2 in $::env(FAULT_ODB_IN)"
}
set chain_net [[$latch findITerm D] getNet]
set moved 0
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $chain_net
    incr moved
  }
}
if {$moved == 0} {
  error "scan_lockup_2 drives nothing"
}
[$latch findITerm D] disconnect
write_db $::env(FAULT_ODB_OUT)
