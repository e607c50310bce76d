# writes a copy of a placed database with one lane input pin moved to the north edge
read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {lane_in_data[0]}]
foreach pin [$bterm getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
}
write_db $::env(FAULT_ODB_OUT)
