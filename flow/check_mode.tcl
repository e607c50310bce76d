source flow/load.tcl
open_stage 3_place

set mode $::env(MODE)
read_mode_sdc flow/sdc/${part}_$mode.sdc
estimate_parasitics -placement
check_constrained

set file [open $out/reports/3_check_$mode.txt w]
puts $file "mode $mode"
puts $file [format "wns_ps %.1f" [worst_slack -max]]
puts $file [format "tns_ps %.1f" [total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 >> $out/reports/3_check_$mode.txt
