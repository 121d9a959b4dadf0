source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl
package require json

# DESIGN
# The patched database holds the new logic, registers, clock leaves and chain links at estimated
# places, with the fillers round them taken out. Every other cell is where release 1.1 left it.
read_libraries
read_db $::env(INPUT_DB)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use
set_routing_resources
set block [ord::get_db_block]

set patch_dir $::env(PATCH_DIR)
set file [open $patch_dir/patch.json]
set patch [json::json2dict [read $file]]
close $file
set changed_nets [dict create]
foreach name [dict get $patch changed_nets] {
    dict set changed_nets $name 1
}
set new_cells [dict create]
foreach name [dict get $patch added] {
    dict set new_cells $name 1
}
set patched_cells [dict create]
foreach inst [$block getInsts] {
    dict set patched_cells [$inst getName] [[$inst getMaster] getName]
}

# LEGALIZATION
# Only cells that are new since release 1.1 may move. Every other cell is locked while the
# legalizer runs, and placed again after it.
proc legalize {} {
    global block new_cells
    set locked {}
    set moving {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $new_cells [$inst getName]]} {
            lappend moving [list $inst {*}[$inst getLocation]]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Farthest moves, which show a window too small for its cells
    set moves {}
    foreach item $moving {
        lassign $item inst x y
        lassign [$inst getLocation] x1 y1
        lappend moves [list [expr {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0}] [$inst getName]]
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    puts "ECO: farthest legalization moves (um): [lrange $moves 0 4]"
}

if {$::env(ECO_STEP) eq "route"} {
    # GLOBAL ROUTE
    # A full global route gives every net a guide, the patch's new nets too, and keeps every
    # existing wire. With the incremental route alone, the 954 nets that the patch created got no
    # guide and stayed unrouted in R20. The incremental route then takes the nets that change
    # while it is open. The patch was made in another session, so each changed net is touched
    # here, by one of its pins leaving and joining it again, to put it on the router's list.
    global_route -congestion_iterations 30
    global_route -start_incremental
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        set term [lindex [$net getITerms] 0]
        if {$term ne ""} {
            $term disconnect
            $term connect $net
        }
    }

    legalize

    # TIMING
    # Every net is estimated from placement, as at the placement stage, and the repair aims at
    # the placement stage's margin. Release 1.1's extracted parasitics, read over the estimate,
    # left every net that they do not name without parasitics: in R21 the ready path of the
    # request port read about 0 ns here and -1.65 ns once routed and extracted.
    proc read_parasitics {} {
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    read_parasitics
    puts "ECO before repair:"
    report_wns
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # REPAIR ON CHANGED NETS
    # Every cell and net of release 1.1 that the patch did not touch is held, so the repair buffers
    # only the changed nets and sizes only the new cells.
    # A cell with a pin on a changed net is left free for the repair to buffer in front of it, and
    # any size that the repair gives it is taken back afterwards. The changed nets have no wires
    # yet, so repair_timing estimates them from placement and leaves every wire in place.
    set held_cells [dict create]
    set start_masters [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]]} continue
        dict set held_cells [$inst getName] 1
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
        set free 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} {
                set free 1
                break
            }
        }
        if {!$free} {
            $inst setDoNotTouch 1
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    puts "ECO: [dict size $held_cells] cells and $held_nets nets held"

    repair_design -slew_margin 10 -cap_margin 10
    read_parasitics
    repair_timing -setup -setup_margin $setup_margin(place) -max_passes 10 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.03

    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $held_cells $name]} {
            dict set new_cells $name 1
        } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $start_masters $name]]
            incr resized
        }
    }
    puts "ECO: $resized unchanged cells resized by the repair and set back"
    legalize
    puts "ECO after repair:"
    read_parasitics
    report_wns
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # FILL
    filler_placement -prefix eco1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # ROUTE
    # Every net that reaches a new, moved or resized cell loses its wires and is routed again. All
    # other nets keep release 1.1's wires.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set touched [dict exists $changed_nets [$net getName]]
        if {!$touched} {
            foreach term [$net getITerms] {
                if {![dict exists $held_cells [[$term getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "ECO: $rerouted nets lose their wires"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1

    # CHECKPOINT
    # The holds are taken off again, since later steps must see a plain database. The antenna
    # rounds run in a session of their own.
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    set file [open $stage_dir/patched_cells.txt w]
    dict for {name master} $patched_cells {
        puts $file "$name $master"
    }
    close $file
    write_db $stage_dir/routed.odb
    exit
}

# FILLER WINDOWS
proc free_round {names dbu dx dy} {
    global block
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $dx * $dbu}] [expr {[$box yMin] - $dy * $dbu}] \
            [expr {[$box xMax] + $dx * $dbu}] [expr {[$box yMax] + $dy * $dbu}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

if {$::env(ECO_STEP) eq "timing"} {
    # SECOND ROUND ON THE EXTRACTED ECO
    # The first round repaired on placement estimates, and the routed and extracted ECO read
    # -0.066 ns in R22: pka_req_ready into the request data selects, through a fanout tree of
    # five buffers, three of them sg13g2_buf_1, and an sg13g2_o21ai_1 that drives a 42 fF wire.
    # This round times every net on its extracted parasitics, as release 1.1's own rounds do, and
    # repairs with only the ECO's cells free: the patch's cells and the first round's buffers and
    # diodes. Release 1.1's cells are the patched database's cells less the patch's own.
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/route_$corner.spef
    }
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/route_$corner.spef
    }
    puts "ECO timing round, extracted, before repair:"
    report_wns
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary
    report_checks -from [get_ports {pka_req_ready key_ready}] -path_delay max -group_path_count 6 -endpoint_path_count 1 -format summary

    set held_cells [dict create]
    set file [open $::env(CELLS_FILE)]
    foreach line [split [string trim [read $file]] "\n"] {
        set name [lindex [split $line " "] 0]
        if {![dict exists $new_cells $name]} {
            dict set held_cells $name 1
        }
    }
    close $file

    proc net_pins {net} {
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        return [lsort $pins]
    }
    set before_insts [dict create]
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
    }

    # A net with a pin on an ECO cell is free; every other net is held. A held cell with a pin on
    # a free net is left free for the repair to buffer that net, and any size that the repair
    # gives it is taken back; every other held cell is held.
    set free_nets [dict create]
    set eco_cells 0
    foreach inst [$block getInsts] {
        if {[dict exists $held_cells [$inst getName]]} continue
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        incr eco_cells
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set free_nets [$net getName] 1
            }
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    set start_masters [dict create]
    foreach name [dict keys $held_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        dict set start_masters $name [[$inst getMaster] getName]
        set free 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
                set free 1
                break
            }
        }
        if {!$free && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "ECO timing round: $eco_cells ECO cells and [dict size $free_nets] nets free, [dict size $held_cells] cells and $held_nets nets held"

    # The repair estimates the nets that it changes from the global route, which is pessimistic
    # here (about 0.6 ns at the global-route stage of release 1.1), and every other net keeps its
    # extracted parasitics. Setup repair removes no buffers (RSZ-0074 in R18).
    global_route -congestion_iterations 30
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $stage_dir/route_$corner.spef
    }
    # The margin covers the loss from this round's estimate to extraction. On R22's database the
    # round repaired the request ready paths to +0.12 ns and they read +0.01 ns once routed and
    # extracted, so release 1.1's ECO margin of 0.1 ns was too small.
    # A held cell that a pass resizes is set back and held for the next pass. In R23 a cell that
    # only the second pass resized kept its new size and moved in legalization, which the frozen
    # comparison counted.
    set margin 0.2
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    for {set pass 1} {$pass <= 3} {incr pass} {
        repair_timing -setup -setup_margin $margin -max_passes 10 -repair_tns 100 -skip_buffer_removal
        repair_timing -hold -hold_margin 0.03
        set resized {}
        foreach name [dict keys $start_masters] {
            set inst [$block findInst $name]
            if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $start_masters $name]]
                $inst setDoNotTouch 1
                lappend resized $name
            }
        }
        puts "ECO timing round, pass $pass: [llength $resized] held cells resized by the repair and set back: [lrange $resized 0 9]"
        if {![llength $resized]} break
    }
    puts "ECO timing round, after repair (changed nets on the global route):"
    report_wns
    report_tns
    report_worst_slack -min
    report_checks -from [get_ports {pka_req_ready key_ready}] -path_delay max -group_path_count 6 -endpoint_path_count 1 -format summary

    # LEGALIZATION
    # New and resized cells take the gaps of fillers taken out round them; every other cell is
    # locked while the legalizer runs.
    set new_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [lindex $now 0]} {
            dict set new_cells $name 1
        }
    }
    set changed_held {}
    foreach name [dict keys $new_cells] {
        if {[dict exists $held_cells $name]} {
            lappend changed_held $name
        }
    }
    if {[llength $changed_held]} {
        error "held cells of release 1.1 changed size: [lrange $changed_held 0 9]"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "ECO timing round: [dict size $new_cells] cells new or resized, [free_round [dict keys $new_cells] $dbu 10 4] fillers taken out round them"
    legalize
    filler_placement -prefix eco1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # WIRES OF CHANGED NETS
    # repair_timing has already destroyed the wires of the nets that it touched (see flow/eco.tcl).
    # Every other net whose pins changed, or that reaches a new, resized or moved cell, loses its
    # wires here, and all of them are routed again.
    set changed_insts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
            dict set changed_insts $name 1
        }
    }
    set rerouted 0
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach term [$net getITerms] {
                if {[dict exists $changed_insts [[$term getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {[$net getWire] eq "NULL"} {
            incr unwired
        } elseif {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "ECO timing round: [dict size $changed_insts] cells changed, $rerouted nets lose their wires here, $unwired nets have none"
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
    write_db $stage_dir/timed.odb
    exit
}

# ANTENNAS
# Rerouted nets can break the antenna rule. Fillers are taken out round each gate that breaks
# it, diodes go on those nets, and the nets are routed again, for up to three rounds.
proc antenna_pins {report} {
    set pins {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
            lappend pins [list $inst $pin]
        }
    }
    close $file
    return [lsort -unique $pins]
}

set dbu [$block getDbUnitsPerMicron]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $stage_dir/antenna.rpt]} {
        break
    }
    set pins [antenna_pins $stage_dir/antenna.rpt]
    set gates [lsort -unique [lmap item $pins {lindex $item 0}]]
    puts "ECO: antenna round $round, [llength $pins] gate pins, [free_round $gates $dbu 5 4] fillers taken out"

    # One diode beside each gate pin of a net that breaks the rule, and the net is routed again.
    # repair_antennas stopped with a segmentation fault on this database in R20, in
    # RepairAntennas::setDiodeLoc.
    set new_cells [dict create]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    foreach item $pins {
        lassign $item name pin
        set gate [$block findInst $name]
        set net [[$gate findITerm $pin] getNet]
        # Numbers that an earlier round has taken are skipped.
        while {[$block findInst "eco1_ANTENNA_[incr diodes]"] ne "NULL"} {}
        set inst [odb::dbInst_create $block $diode "eco1_ANTENNA_$diodes"]
        [$inst findITerm A] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        dict set new_cells [$inst getName] 1
    }
    legalize
    filler_placement -prefix eco1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $stage_dir/antenna.rpt]} {
    puts "antenna violations remain after three rounds, see $stage_dir/antenna.rpt"
}

# ROUTING VIOLATIONS
# The router can end with violations that it gave up on. In R23's trial with balanced chains,
# two shorts of a new 560 um scan net with the Metal5 straps over the key store stayed through
# 60 iterations.
set file [open $stage_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    error "$violations routing violations remain, see $stage_dir/eco_drc.rpt"
}

# CHECKPOINT
# The holds are taken off again, since later stages must see a plain database.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_db $stage_dir/eco.odb
