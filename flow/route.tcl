source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

# DESIGN
# Each port budget takes its reference register from the clock arrivals at the time the SDC is
# read, so the SDC follows the placement parasitics here.
read_libraries
read_db $::env(INPUT_DB)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
set_routing_resources

if {$::env(ROUTE_STEP) eq "global"} {

    # MACRO ANTENNA DIODES
    # The SRAM abstracts carry no antenna areas, so the checker misses a long wire into or out of
    # a macro. A diode goes beside every macro input and beside every gate that a macro drives.
    # Nets from tie cells are left out, since repair placed their cells beside the pins.
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    proc add_diode {net x y} {
        global block diode_master diodes
        set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
        $diode setLocation [expr {round($x)}] [expr {round($y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }

    proc tie_driven {net} {
        set driver [$net getFirstOutput]
        return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    }

    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_driven $net]} continue
            if {[$term isInputSignal]} {
                lassign [$term getAvgXY] found x y
                if {$y > ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMax] + 12 * $dbu}]
                } else {
                    set y [expr {[$box yMin] - 16 * $dbu}]
                }
                add_diode $net $x $y
            } elseif {[$term isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal]} {
                        lassign [[$sink getInst] getLocation] x y
                        add_diode $net $x $y
                    }
                }
            }
        }
    }
    puts "macro antenna diodes: $diodes"
    global_connect
    detailed_placement
    check_placement -verbose

    # The diodes and their legalization leave nets whose estimate is stale, and the repair
    # below refuses to start on such a state (EST-0104), so the estimate is made again.
    estimate_parasitics -placement

    # GLOBAL ROUTE
    # Congestion is allowed so that the stage always writes its report. The detailed step refuses
    # a database whose global route overflowed.
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $stage_dir/congestion.rpt
    estimate_parasitics -global_routing
    report_wns
    report_tns

    # REPAIR ON THE ROUTES
    # No vertical layer crosses the buffer macros, so a net between a channel and the logic
    # beyond a macro detours round the column's end, up to 1,000 um longer than its straight
    # estimate. In R12 such nets became the slew misses of sign-off and the ECO's -1.65 ns.
    # Slew, load, setup and hold are repaired here on the routed estimate. The resizer reroutes
    # the nets it changes by itself; legalization follows each step inside an incremental route.
    # An outer incremental route around the repair as well drove an edge's usage below zero
    # (GRT-0229).
    repair_design -slew_margin 20 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    estimate_parasitics -global_routing

    repair_timing -setup -setup_margin $setup_margin(global_route) -max_passes 6 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    check_placement -verbose

    # The incremental routes keep every untouched net where it lay. In R27 they left seven
    # gcells one vertical track over, under the notch's corner, where the first route had
    # none, so an overflowed result is routed again from scratch. That route allows no
    # congestion, so it stops the stage if any is left. It still writes the report of its first
    # pass, before the extra iterations that clear it, so the report goes once it has ended.
    proc overflowed {} {
        global stage_dir
        return [expr {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt] > 0}]
    }

    proc route_again {} {
        global stage_dir
        file delete $stage_dir/congestion.rpt
        global_route -congestion_iterations 30 -verbose
        file delete $stage_dir/congestion.rpt
        estimate_parasitics -global_routing
    }

    # A route from scratch lays some nets on new detours, and in R28 one such net left five pins
    # over the slew limit at sign-off, so slew and load are repaired again on it. If that
    # repair's incremental route overflows too, the stage routes from scratch once more and
    # leaves what remains to the ECO.
    if {[overflowed]} {
        route_again
        repair_design -slew_margin 20 -cap_margin 10
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
        estimate_parasitics -global_routing
        if {[overflowed]} {
            route_again
        }
    }

    # ANTENNAS
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    global_connect

    # CHECKPOINT
    estimate_parasitics -global_routing
    write_db $stage_dir/global_route.odb
    write_stage_report global_route
    set file [open $stage_dir/clocks.rpt w]
    report_clock_arrivals $file
    close $file
    puts [exec cat $stage_dir/clocks.rpt]
    report_clock_skew -setup -digits 3 > $stage_dir/clock_skew.rpt
    report_clock_skew -hold -digits 3 >> $stage_dir/clock_skew.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $stage_dir/global_route_paths.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $stage_dir/global_route_paths.rpt
    report_checks -path_delay max -digits 3 >> $stage_dir/global_route_paths.rpt
    exit
}

# OVERFLOW
# Detailed routing of an overflowed global route runs for hours without converging.
set congestion [file join [file dirname $::env(INPUT_DB)] congestion.rpt]
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "global route overflowed, see $congestion"
}

# FILL
# Decap cells are left out of the fill. Placed before detailed routing, the fillers route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# CHECKPOINT
# Timing of the routed database is judged after extraction, at the finish stage.
write_db $stage_dir/route.odb
