# writes a copy of a top database with one signal wire on M4 inside the northeast keep-out
read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set net [odb::dbNet_create $block fault_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set y [expr {[$die yMax] - 10000}]
$encoder addPoint [expr {[$die xMax] - 20000}] $y
$encoder addPoint [expr {[$die xMax] - 5000}] $y
$encoder end
write_db $::env(FAULT_ODB_OUT)
