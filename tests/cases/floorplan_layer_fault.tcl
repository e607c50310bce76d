# writes a copy of a routed database with one signal wire on M7, above the partition's top layer
read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set net [odb::dbNet_create $block fault_high_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint [$core xMin] $y
$encoder addPoint [expr {[$core xMin] + 4000}] $y
$encoder end
write_db $::env(FAULT_ODB_OUT)
