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

# ANTENNAS
# Rerouted nets can break the antenna rule. Fillers are taken out round each gate that breaks
# it, diodes go on those nets, and the nets are routed again, for up to three rounds.
set patched_cells [dict create]
set file [open $stage_dir/patched_cells.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line " "] name master
    dict set patched_cells $name $master
}
close $file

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

proc free_round {names dbu} {
    global block
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 4 * $dbu}] \
            [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 4 * $dbu}]]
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

set dbu [$block getDbUnitsPerMicron]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $stage_dir/antenna.rpt]} {
        break
    }
    set pins [antenna_pins $stage_dir/antenna.rpt]
    set gates [lsort -unique [lmap item $pins {lindex $item 0}]]
    puts "ECO: antenna round $round, [llength $pins] gate pins, [free_round $gates $dbu] fillers taken out"

    # One diode beside each gate pin of a net that breaks the rule, and the net is routed again.
    # repair_antennas stopped with a segmentation fault on this database in R20, in
    # RepairAntennas::setDiodeLoc.
    set new_cells [dict create]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    foreach item $pins {
        lassign $item name pin
        set gate [$block findInst $name]
        set net [[$gate findITerm $pin] getNet]
        set inst [odb::dbInst_create $block $diode "eco1_ANTENNA_[incr diodes]"]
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

# CHECKPOINT
# The holds are taken off again, since later stages must see a plain database.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_db $stage_dir/eco.odb
