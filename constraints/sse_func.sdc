# CLOCKS
create_clock -name clk_core -period 8.5 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
create_clock -name clk_key -period 16.0 [get_ports clk_key]

# TEST CONTROL
# Functional mode holds scan_mode low, so the reset synchronizers are in the path and the stores
# are readable. scan_en stays free, because scan_enable is scan_en AND scan_mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] sse_interfaces.sdc]

# CLOCK DOMAIN CROSSINGS
# The three clocks are asynchronous in this mode, so hold between them means nothing. In shift
# they are one tester clock, and hold across the domains is timed there.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_key]
set_false_path -hold -from [get_clocks clk_key] -to [get_clocks clk_core]
