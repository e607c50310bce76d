# core clock
create_clock -name clk -period 1000 [get_ports clk]

# register interface clock, asynchronous to the core
create_clock -name aclk -period 2000 [get_ports aclk]

# TAP clock, asynchronous to both
create_clock -name tck -period 20000 [get_ports tck]

# memory test mode: scan idle
set_case_analysis 0 [get_ports scan_en]
# memory test mode: test logic off
set_case_analysis 0 [get_ports test_mode]
# the wrappers' BIST selects lie inside the partitions, which hold them in
# their own mbist constraints; the partition view has registered pins only,
# so the top holds no more than its own ports here

set clocking functional
source flow/sdc/pni_top_common.sdc
