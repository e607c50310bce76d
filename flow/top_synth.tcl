yosys -import

set top $::env(TOP)
set out $::env(TOP_DIR)
set libs [concat $::env(TOP_SEQ_LIBS) $::env(TOP_LIBS)]
set seq_lib [lindex $::env(TOP_SEQ_LIBS) 0]
set tag [lindex $::env(TOP_VT_TAG) 0]

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# kit cells and the partition's memories as black boxes
foreach lib [concat $libs $::env(PART_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
# the partition's own files are parsed, so that its ports are known, but never
# elaborated: slang leaves pni_part as a black box with the directions of its rtl
read_slang -D SYNTHESIS --top $top --blackboxed-module $::env(PART) {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top $top

# the rtl keeps one copy of each partition's pin registers, but keep on a wire
# saves only the wire, and opt_dff and opt_merge would still fold the copies
# into one flop: the flops behind kept wires are split into bits and kept too
yosys proc
techmap w:* a:keep %i %ci1 {t:$*dff*} %i
setattr -set keep 1 w:* a:keep %i %ci1 {t:$_*DFF*} %i

# slang reads an unpacked register array as a memory, whose words the memory
# passes of synth merge into wide rows (lane_ramp[0][100] for lane_ramp[2][18]);
# mapped word by word here, the flops keep the names of the rtl
memory_collect
memory_map

# the netlist names the partition as a plain macro, so its rtl parameters go
setparam -unset ENGINES -unset engine t:$::env(PART)

# generic synthesis
synth -flatten -top $top -noabc -booth \
  -extra-map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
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
tee -o $out/reports/1_synth_stat.txt stat {*}$liberty
tee -q -o $out/reports/1_synth_stat.json stat -json {*}$liberty

# figures for the floorplan
# stat -json is preceded by the liberty reader's messages, so the text before the first brace goes
set file [open $out/reports/1_synth_stat.json]
set stat [read $file]
close $file
set stat [string range $stat [string first "\{" $stat] end]
set file [open $out/reports/1_synth_stat.json w]
puts -nonewline $file $stat
close $file
package require json
set design [dict get [::json::json2dict $stat] design]
set cells_by_type [dict get $design num_cells_by_type]
set part_count 0
set flop_count 0
set flop_area 0.0
set gate_count 0
foreach {type count} $cells_by_type {
  if {[regexp {^(DFF|SDF|DH|DL)} $type]} {
    incr flop_count $count
  } elseif {[regexp {^ICG} $type]} {
    incr gate_count $count
  } elseif {$type eq $::env(PART)} {
    incr part_count $count
  }
}
set file [open $out/reports/1_synth_area.txt w]
puts $file "cells [expr {[dict get $design num_cells] - $part_count}]"
puts $file "area_um2 [dict get $design area]"
puts $file "flops $flop_count"
puts $file "clock_gates $gate_count"
puts $file "partitions $part_count"
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
