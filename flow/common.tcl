source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/margins.tcl

# CAPACITANCE SCALING
# Sign-off extracts the slow corner with maximum rules and the fast one with minimum rules, about
# 12% above and below the nominal set that is the flow's only one. Extraction and the estimates
# scale nominal capacitance by these factors.
set capacitance_scale {slow 1.12 fast 0.88}
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# LIBRARIES
proc read_libraries {} {
    global libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_technology {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# STAGE START
proc open_checkpoint {db} {
    global flow_dir dont_use
    read_libraries
    read_db $db
    read_flow_sdc
    source $flow_dir/layer_rc.tcl
    set_dont_use $dont_use
}

# CONSTRAINTS
# The flow reads the functional SDC with scan_mode left free, so that one set of constraints
# times functional, capture and shift paths at the functional period: the scan enable and the
# reset bypass get their buffer trees, and shift paths get hold repair. scan_mode itself is static
# through a test, so its own paths are false here. Sign-off times each mode with its own SDC and
# case analysis.
proc read_flow_sdc {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_mode]
    set_false_path -from [get_ports scan_mode]

    # Hold between the clocks is cut in the functional SDC but timed in shift, where the three
    # clocks are one. Their edges all meet at time zero here too, so with the cuts taken off the
    # hold checks across the domains are those of shift, and hold repair covers them.
    foreach {launch capture} {clk_reg clk_core clk_core clk_reg clk_core clk_key clk_key clk_core} {
        unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }

    # At the functional periods the three clocks' edges come within 0.5 ns of each other, so each
    # budget of scan_en is timed here only to its own domain's registers. Sign-off times the
    # other paths in shift, where all three clocks run at 40 ns.
    foreach launch {clk_core clk_reg clk_key} {
        foreach capture {clk_core clk_reg clk_key} {
            if {$launch ne $capture} {
                set_false_path -setup -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
            }
        }
    }
}

# ROUTING LAYERS
# Signals route on Metal2 to Metal5 above the cells' Metal1 pins; TopMetal1 carries the supply
# pins and TopMetal2 is the chip's. Clock nets take Metal4 and Metal5 only, the layers their
# estimate assumes (layer_rc.tcl), so that the tree built on the estimate keeps its skew once
# routed: in R08, with clocks free to use Metal2 and Metal3, the clk_core spread grew from 0.44 to
# 1.27 ns at global route. Metal2 is derated most, since pin access crowds it. Metal3 keeps 65% of
# its tracks: in R08 the buffer column's channels overflowed by one or two horizontal tracks a
# gcell with 50%.
proc set_routing_resources {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# NOTCH
# The floorplan stores the notch on the block, so that later stages and the checks read it back.
proc notch_box {} {
    set property [odb::dbStringProperty_find [ord::get_db_block] sse_notch]
    if {$property eq "NULL"} {
        error "the block carries no notch; run the floorplan stage"
    }
    return [$property getValue]
}

# STAGE REPORT
proc write_stage_report {stage} {
    global stage_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    lassign [notch_box] notch_x notch_y
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set notch_area [expr {($core_area > 0) ? ([$core xMax] / double($dbu) - $notch_x) * ([$core yMax] / double($dbu) - $notch_y) : 0}]
    set l_area [expr {$core_area - $notch_area}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]

    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set file [open $stage_dir/$stage.rpt w]
    puts $file "stage          $stage"
    puts $file [format "wns_ns         %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
    puts $file [format "tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
    puts $file "failing_ends   [sta::endpoint_violation_count max]"
    puts $file [format "whs_ns         %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
    puts $file [format "whs_fast_ns    %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
    puts $file "cells          $cells"
    puts $file [format "cell_area_um2  %.0f" $cell_area]
    puts $file [format "macro_area_um2 %.0f" $macro_area]
    puts $file [format "l_core_um2     %.0f" $l_area]
    puts $file [format "utilization    %.1f" $utilization]
    close $file
    puts [exec cat $stage_dir/$stage.rpt]
}
