source flow/top_load.tcl
open_stage 2_3_pins

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# M1 and M2 rails serve the top's own rows and climb to M7 straps, which also
# cross the partitions; M8 and M9 carry the mesh to the bumps, whose feed
# points lie on the M9 straps, so the top's supply pins are on M9
# the pitches are first values, to be set again from the power of the first
# placed partition against the top's 2.0% drop share
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TOP_M7_PITCH_UM) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(TOP_M8_PITCH_UM) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(TOP_M9_PITCH_UM) -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
# the rails' stacks to M7 take the partitions' cut pitch, since at pdngen's
# default their V6 cuts stand 34 nm apart (the deck wants 45)
# the stacks are two cuts wide: at the strap's full width their M3 and M4
# pads spanned 14 M3 tracks at every rail, and 61 of the 62 violations left
# by the detailed route of run top-final-4 were M3 wires at their ends
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default M8 to M9 arrays break the stream-out check; this pitch does not
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their supplies come out as M6 straps; the top's M7 straps cross them, and
# only the vias are added here
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45, hence
# the cut pitch
define_pdn_grid -name partitions -macro -cells $part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# the keep-out stays free of every supply shape on M1 to M7
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [dbu $::env(TOP_KEEPOUT_UM)]
set x1 [expr {[$die xMax] - $keepout}]
set y1 [expr {[$die yMax] - $keepout}]
set intruders 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x1 || [$box yMax] <= $y1} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level <= 7} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "$intruders supply shapes on M1 to M7 lie in the keep-out"
}

save_stage 2_4_pdn
