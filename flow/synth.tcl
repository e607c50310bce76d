yosys -import

set part $::env(PART)
set out $::env(PART_DIR)
set libs [concat $::env(PART_SEQ_LIBS) $::env(PART_LIBS)]
set seq_lib [lindex $::env(PART_SEQ_LIBS) 0]
set tag [lindex $::env(PART_VT_TAG) 0]

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# kit cells and macros as black boxes
foreach lib [concat $libs $::env(PART_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set blackboxes {}
foreach macro $::env(PART_MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $part {*}$blackboxes {*}$::env(PART_RTL)
setattr -unset init
hierarchy -check -top $part

# generic synthesis
# multipliers are Booth-encoded and adders take the kit's Kogge-Stone carry
# network; abc maps once, after the flops, with no full-adder map
synth -flatten -top $part -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge
yosys rename -wire -suffix _reg t:*DFF*

# clock gates
# SE is tied low here and joined to scan_en by the scan swap in placement
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)

# flops
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $file "set_load 3.898"
close $file
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(SYNTH_PERIOD_PS) \
  -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge
check -assert -mapped

# reports
# the macros' area is left out here and taken from their LEF in the floorplan
tee -o $out/reports/1_synth_stat.txt stat {*}$liberty
tee -q -o $out/reports/1_synth_stat.json stat -json {*}$liberty

# figures for the floorplan
# the captured log holds the liberty reader's notes ahead of the JSON
package require json
set file [open $out/reports/1_synth_stat.json]
set text [read $file]
close $file
set design [dict get [::json::json2dict [string range $text [string first "\{" $text] end]] design]
set macro_count 0
set flop_count 0
set gate_count 0
set threshold {}
set file [open $out/reports/1_synth_area.txt w]
puts $file "cells [dict get $design num_cells]"
puts $file "cell_area_um2 [dict get $design area]"
dict for {type count} [dict get $design num_cells_by_type] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $type]} {
    puts $file "flop $type $count"
    incr flop_count $count
  } elseif {[string match ICG* $type]} {
    incr gate_count $count
  } elseif {$type in $::env(PART_MACROS)} {
    incr macro_count $count
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $type -> vt]} {
    dict incr threshold $vt $count
  }
}
puts $file "flops $flop_count"
puts $file "clock_gates $gate_count"
puts $file "macros $macro_count"
dict for {vt count} $threshold {
  puts $file "vt_$vt $count"
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
