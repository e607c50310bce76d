# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# memory test mode: scan idle
set_case_analysis 0 [get_ports scan_en]
# memory test mode: test logic off
set_case_analysis 0 [get_ports test_mode]
# memory test mode: the SRAM wrappers select the sequencer, whose active flag sits inverted on the QN of its flop
set_case_analysis 0 [get_pins {bist_active_reg/QN}]

set port_clock clk
source flow/sdc/pni_part_common.sdc
