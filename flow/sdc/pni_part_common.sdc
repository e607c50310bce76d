# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
# the kit's tables end at 320 ps
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x21]

# port budgets
# every port meets a register beside its pin, and the top owns the whole wire
# between its own register and the partition's, so most of the cycle is outside
source /opt/signoff/sdc.tcl
set outside_share 0.6
set outside [at_mean_arrival $port_clock]
set period [get_property [get_clocks $port_clock] period]
set outside_delay [expr {$outside_share * $period}]

# lane
set_input_delay {*}$outside -max $outside_delay [get_ports {lane_in_data[*] lane_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {lane_in_data[*] lane_in_valid}]
set_output_delay {*}$outside -max $outside_delay [get_ports {lane_out_data[*] lane_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {lane_out_data[*] lane_out_valid}]

# phase
set_input_delay {*}$outside -max $outside_delay [get_ports {phase_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {phase_in[*]}]
set_output_delay {*}$outside -max $outside_delay [get_ports {phase_out[*] phase_strobe}]
set_output_delay {*}$outside -min 0 [get_ports {phase_out[*] phase_strobe}]

# configuration
set cfg_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] cfg_run cfg_apply}]
set cfg_outputs [get_ports {cfg_rsp_valid cfg_rsp_rdata[*] cfg_rsp_error}]
set_input_delay {*}$outside -max $outside_delay $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $outside_delay $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# memory test
set_input_delay {*}$outside -max $outside_delay [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $outside_delay [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail[*]}]

# reset
set_input_delay {*}$outside -max $outside_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# each chain leaves through a lockup latch that changes on the falling edge,
# so the outside share of scan_out must stay under half the period
set scan_out_share 0.4
set_input_delay {*}$outside -max $outside_delay [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
