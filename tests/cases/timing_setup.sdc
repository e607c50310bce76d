# a period that the paths across both copies cannot meet
create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 50 [get_ports din]
set_input_delay -clock clk -min 40 [get_ports din]
set_output_delay -clock clk -max 50 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
