# the placed top as flat timing reads it before routing: its netlist, and
# parasitics estimated from placement in place of the extracted ones
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TOP_SEQ_LIBS) $::env(TOP_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the estimated SPEF names a net's nodes NET:N, which the reader takes for a
# pin of an instance of the same name (the scan ties), so such nets are
# renamed in this session
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
