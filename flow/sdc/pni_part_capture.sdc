# scan clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# capture mode: scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# capture mode: test logic on
set_case_analysis 1 [get_ports test_mode]

set port_clock scan_clk
source flow/sdc/pni_part_common.sdc
