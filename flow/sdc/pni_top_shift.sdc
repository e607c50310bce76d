# scan clock, driven by the tester on all three clock ports at once
create_clock -name scan_clk -period 10000 [get_ports {clk aclk tck}]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: test logic on, synchronizers bypassed and trst_n held inactive
set_case_analysis 1 [get_ports test_mode]
# shift mode: the tester holds the core reset inactive, or it would clear the chains
set_case_analysis 1 [get_ports rst_n]
# shift mode: the tester holds the register interface reset inactive, or it would clear the chains
set_case_analysis 1 [get_ports aresetn]

set clocking scan
source flow/sdc/pni_top_common.sdc
