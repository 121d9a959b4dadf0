source [file join [file dirname [info script]] common.tcl]

# DESIGN
open_checkpoint $::env(INPUT_DB)
set block [ord::get_db_block]

# ROUTED NETS
# A net with two or more pins and no wire means the routed database is incomplete, and the
# extraction below would silently time it with no load.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets have no wire, for example [lrange $unrouted 0 4]"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

# CHECKPOINT
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/sse_top.odb
write_def $stage_dir/sse_top.def

# NETLISTS
# Fill cells have no logic and stay out of the plain netlist. The netlist with supply pins keeps
# every instance, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/sse_top.v
write_verilog -include_pwr_gnd $stage_dir/sse_top_pg.v

# EXTRACTED PARASITICS
# Each corner takes the nominal extraction at its capacitance scale, as sign-off's rules do.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
foreach {corner scale} $capacitance_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $stage_dir/sse_top_$corner.spef
}
foreach {corner scale} $capacitance_scale {
    read_spef -corner $corner $stage_dir/sse_top_$corner.spef
}

# CONSTRAINTS AFTER THE TREE
# The SDC's port loads are timed only once the parasitics are read after them.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach {corner scale} $capacitance_scale {
    read_spef -corner $corner $stage_dir/sse_top_$corner.spef
}

# STAGE REPORT
write_stage_report finish
set file [open $stage_dir/finish.rpt a]
puts $file "antenna_nets   $antenna_nets"
close $file
puts "antenna_nets   $antenna_nets"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $stage_dir/finish_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $stage_dir/finish_paths.rpt
report_checks -path_delay max -digits 3 >> $stage_dir/finish_paths.rpt
report_checks -path_delay min -digits 3 >> $stage_dir/finish_paths.rpt
