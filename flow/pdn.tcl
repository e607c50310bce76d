source flow/load.tcl
open_stage 2_3_pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the strap pitch comes from the first routed partition: at 8.64 um it
# dropped 1.2% against the 0.4% share, mostly along the M5 straps and their
# V5 cuts beside the macros
set pitch $::env(PDN_STRAP_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# their supply pins are M4 bars across the full width, fed at the bar's middle
# in sign-off's analysis; at the core's pitch the bar itself and its two V4
# crossings held most of the 0.5% drop, so each macro gets M5 straps of its
# own at a quarter of that pitch
# the core straps run up to the macro edges: with the placement halo here
# too, a clock buffer in the notch between two macros sat 3 um of rail from
# the nearest VSS strap and dropped 0.41%
define_pdn_grid -name macros -macro -cells $::env(PART_MACROS) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(PDN_MACRO_HALO_UM)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 4}] -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_4_pdn
