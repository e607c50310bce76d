create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# a clock-path limit below any slew that the tree can reach
set_max_transition -clock_path 5 [get_clocks clk]
