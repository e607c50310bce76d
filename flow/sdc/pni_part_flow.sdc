# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are left free here, so that placement buffers the
# scan_en tree and repair sees the shift paths; each sign-off mode holds them
# by case analysis

set port_clock clk
source flow/sdc/pni_part_common.sdc

# scan_en changes only between shift and capture, with the tester's scan_clk at
# ten core periods, so its tree is timed over ten cycles
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
