# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
create_clock -name clk_key -period 40.0 [get_ports clk_key]

# TEST CONTROL
# The tester holds scan_mode high for the whole test, which bypasses the reset synchronizers and
# holds the key and context stores off. scan_en stays free, so both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] sse_interfaces.sdc]
