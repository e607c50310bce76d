source flow/load.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# macro pins sit on M4, so each macro's origin goes on the M4 track grid
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]

# macros by engine and kind
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(PART_MACROS)} {
    continue
  }
  if {![regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine]} {
    error "macro [$inst getName] belongs to no engine"
  }
  dict set macros $engine $master $inst
}
set engines [lsort -integer [dict keys $macros]]
if {[llength $engines] == 0 || [llength $engines] > 2} {
  error "the floorplan holds one or two engines, the netlist has [llength $engines]"
}
foreach engine $engines {
  if {[dict size [dict get $macros $engine]] != [llength $::env(PART_MACROS)]} {
    error "engine $engine does not have one of each macro"
  }
}

# each engine's pair stands in a north corner, the two-port macro at the
# corner and the single-port one below it, both flush with the core edges;
# engine 0 takes the west corner and is mirrored, so that its pins, on the
# left edge in the LEF, face east into the logic
foreach engine $engines {
  set floor $core_top
  foreach master {fakeregfile_64x64 fakeram7_64x21} {
    set inst [dict get $macros $engine $master]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {floor(($floor - $height) / $m4_pitch) * $m4_pitch}]
    if {$engine == 0} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] \
        -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    set floor $y
  }
}

# rows, end caps and taps
# the halo keeps rows away from the macro edges, which leaves the pin edges
# open for routing
set halo $::env(FLOOR_MACRO_HALO_UM)
tapcell \
  -distance $::env(FLOOR_TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# room for hold and repair buffers along the pin edges
# a soft blockage keeps global placement out of the strip and lets later
# buffering use it
set strip $::env(FLOOR_BUFFER_STRIP_UM)
foreach engine $engines {
  foreach inst [dict values [dict get $macros $engine]] {
    set box [$inst getBBox]
    if {$engine == 0} {
      set x1 [expr {[$box xMax] + [dbu $halo]}]
      set x2 [expr {$x1 + [dbu $strip]}]
    } else {
      set x2 [expr {[$box xMin] - [dbu $halo]}]
      set x1 [expr {$x2 - [dbu $strip]}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
  }
}

set file [open $out/reports/2_2_macros.txt w]
foreach engine $engines {
  dict for {master inst} [dict get $macros $engine] {
    set box [$inst getBBox]
    puts $file [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] $master [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $file

save_stage 2_2_macros
