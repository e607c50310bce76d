# scan clock, driven by the tester on all three clock ports at once
create_clock -name scan_clk -period 10000 [get_ports {clk aclk tck}]

# capture mode: the flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# capture mode: test logic on, synchronizers bypassed and trst_n held inactive
set_case_analysis 1 [get_ports test_mode]

set clocking scan
source flow/sdc/pni_top_common.sdc
