# planted fault: the east strip's root net keeps no wire
lappend unrouted clknet_region_east
