source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design sse_top
read_flow_sdc

# SYNTHESIS TIMING
# The netlist is timed as synthesis left it, with ideal clocks and no wires: the synthesis row of
# the stage margins. Its reset nets drive thousands of pins until placement builds their trees,
# so recovery and removal are left out here.
set_false_path -to [get_pins -of_objects [all_registers] -filter "direction == input && name == RESET_B"]
set file [open $stage_dir/synthesis.rpt w]
puts $file "stage          synthesis"
puts $file [format "wns_ns         %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $file [format "tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
close $file
puts [exec cat $stage_dir/synthesis.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $stage_dir/synthesis_paths.rpt
