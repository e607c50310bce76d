# a small top for the clock branch report, written to CASE_OUT/CASE_NAME.odb
# and .spef: eight partitions in two rows with strips around them, two
# registers in each strip, and a clk tree named as the tree stage names its
# own. CASE_FAULT names a file that plants a fault before the wires are drawn.
set platform $::env(PLATFORM_DIR)
set out $::env(CASE_OUT)
set name $::env(CASE_NAME)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef tests/cases/clock_branches_part.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip branch_case_top]
set scale [$tech getDbUnitsPerMicron]

proc dbu {um} {
  return [expr {round($um * $::scale)}]
}

# die: west strip 6 um, east 12, south 10, north 6, channels of 4 and 6
$block setDieArea [odb::new_Rect 0 0 [dbu 110] [dbu 62]]

set clock_net [odb::dbNet_create $block clk]
$clock_net setSigType CLOCK
set port [odb::dbBTerm_create $clock_net clk]
$port setIoType INPUT
$port setSigType CLOCK
set port_pin [odb::dbBPin_create $port]
odb::dbBox_create $port_pin [$tech findLayer M3] [dbu 54.964] 0 [dbu 55.036] [dbu 0.5]
$port_pin setPlacementStatus PLACED

proc place {name master x y {orient R0}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# a buffer named as the tree stage names it, clkbuf_NAME driving clknet_NAME
proc buffer {name master x y input} {
  set inst [place clkbuf_$name $master $x $y]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc registers {prefix input points} {
  set index 0
  foreach point $points {
    lassign $point x y
    [[place ${prefix}_$index DFFHQNx1_ASAP7_75t_L $x $y] findITerm CLK] connect $input
    incr index
  }
}

# a buffer between an input pin and the net that feeds it
proc insert_before {iterm name master x y} {
  set input [$iterm getNet]
  $iterm disconnect
  set output [buffer $name $master $x $y $input]
  $iterm connect $output
  return $output
}

# partitions, the north row mirrored so that every clk pin faces the middle
# channel; their names keep the netlist's escaped brackets, as in the top's
# database, since the parasitics of a plain bracketed name do not read back
set columns {6 30 54 78}
foreach row {0 1} y {10 36} orient {R0 MX} {
  foreach x $columns column {0 1 2 3} {
    place g_part\\\[[expr {4 * $row + $column}]\\\].u_part branch_case_part $x $y $orient
  }
}

# feed chains and strip roots
set entry [buffer feed_entry BUFx12_ASAP7_75t_L 55 2 $clock_net]
set west [buffer region_west BUFx12_ASAP7_75t_L 3 30 [buffer feed_west_0 BUFx12_ASAP7_75t_L 30 4 $entry]]
set east [buffer region_east BUFx12_ASAP7_75t_L 104 30 [buffer feed_east_0 BUFx12_ASAP7_75t_L 80 4 $entry]]
set south [buffer region_south BUFx12_ASAP7_75t_L 45 6 [buffer feed_south_0 BUFx12_ASAP7_75t_L 50 3 $entry]]
set hub [buffer feed_hub BUFx12_ASAP7_75t_L 52 20 $entry]
set middle [buffer region_middle BUFx12_ASAP7_75t_L 52 34 $hub]
set north [buffer region_north BUFx12_ASAP7_75t_L 52 57 $hub]

# strip registers, the south trunk's in the band below the south row
registers west_reg [buffer leaf_west BUFx4_ASAP7_75t_L 2.5 42 $west] {{2 40} {2 44}}
registers east_reg [buffer leaf_east BUFx4_ASAP7_75t_L 104 42 $east] {{103 40} {103 44}}
registers trunk_reg [buffer leaf_trunk BUFx4_ASAP7_75t_L 40 8.5 $south] {{38 8.5} {42 8.5}}
registers strip_reg [buffer leaf_strip BUFx4_ASAP7_75t_L 65 2 $south] {{63 2} {67 2}}
registers middle_reg [buffer leaf_middle BUFx4_ASAP7_75t_L 40 33 $middle] {{38 32} {42 34}}
registers north_reg [buffer leaf_north BUFx4_ASAP7_75t_L 70 59 $north] {{68 58.5} {72 58.5}}

set gate [place clkgate_middle ICGx1_ASAP7_75t_L 64 33]
set gated [odb::dbNet_create $block clknet_gate_middle]
$gated setSigType CLOCK
[$gate findITerm CLK] connect $middle
[$gate findITerm GCLK] connect $gated
registers gated_reg $gated {{62 32} {66 34}}

# partition tree from the entry net
set root [buffer part_root BUFx12_ASAP7_75t_L 52 32 [buffer part_entry BUFx12_ASAP7_75t_L 56 3 $entry]]
foreach x $columns column {0 1 2 3} {
  set net [buffer part_column_$column BUFx12_ASAP7_75t_L [expr {$x + 10}] 33 $root]
  foreach part [list $column [expr {$column + 4}]] {
    [[$block findInst g_part\\\[$part\\\].u_part] findITerm clk] connect $net
  }
}

set unrouted {}
if {$::env(CASE_FAULT) ne ""} {
  source $::env(CASE_FAULT)
}

# wires
# each load gets its own branch from the driver's pin: to M2, along it to
# the load's column, up to M3 and along it to the load, then down to its pin
set via12 [$tech findVia VIA12]
set via23 [$tech findVia VIA23]

# the middle of a pin's largest shape, since the extractor finds a wire's
# driver by the shape that its first point lands on
proc pin_spot {term} {
  if {$term eq $::port} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] M3]
  }
  set best -1
  foreach shape [$term getGeometries] {
    lassign $shape layer rect
    if {[odb::Rect_area $rect] > $best} {
      set best [odb::Rect_area $rect]
      set spot [list [expr {([odb::Rect_xMin $rect] + [odb::Rect_xMax $rect]) / 2}] \
        [expr {([odb::Rect_yMin $rect] + [odb::Rect_yMax $rect]) / 2}] [$layer getName]]
    }
  }
  return $spot
}

foreach net [$block getNets] {
  if {[$net getName] in $unrouted} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [pin_spot $driver] x0 y0 from
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set start ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_spot $iterm] x1 y1 to
    if {$start eq ""} {
      $encoder newPath [$tech findLayer $from] ROUTED
      set start [$encoder addPoint $x0 $y0]
      if {$driver eq $port} {
        $encoder addBTerm $driver
      } else {
        $encoder addITerm $driver
      }
    } else {
      $encoder newPath $start ROUTED
    }
    if {$from ne "M2"} {
      $encoder addTechVia [expr {$from eq "M1" ? $via12 : $via23}]
    }
    if {$x1 != $x0} {
      $encoder addPoint $x1 $y0
    }
    $encoder addTechVia $via23
    if {$y1 != $y0} {
      $encoder addPoint $x1 $y1
    }
    if {$to ne "M3"} {
      $encoder addTechVia $via23
    }
    if {$to eq "M1"} {
      $encoder addTechVia $via12
    }
    $encoder addITerm $iterm
  }
  $encoder end
}

write_db $out/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
