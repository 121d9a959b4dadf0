source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_chains.tcl

open_checkpoint $::env(INPUT_DB)

# ROUTING LAYERS
set_routing_resources

# REGISTERS AT THEIR PINS
# The plan puts every SRAM read register at its DOUT pin and every port register at its port.
# In R12 the placer left a context-store read register far enough away that A_DOUT[16] drove
# 68.5 fF against the macro's 64 fF. These registers, and a gate between pin and register, are
# held at their pins while the placer spreads the rest, and legalized with it afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set held {}

proc hold_at {inst x y} {
    global held dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc input_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    return $loads
}

proc output_net_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# The register that a net loads, directly or through one gate: register first, gate after.
proc register_behind {net} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
        return {}
    }
    set load [lindex $loads 0]
    if {[is_register $load]} {
        return [list $load]
    }
    set next [output_net_of $load]
    if {$next eq "NULL"} {
        return {}
    }
    set after [input_loads $next]
    if {[llength $after] == 1 && [is_register [lindex $after 0]]} {
        return [list [lindex $after 0] $load]
    }
    return {}
}

# Read registers two rows out from the halo, alternating between two rows because a scan flop
# is wider than the DOUT pitch.
set halo 10.0
set read_bits 0
set read_missed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set step 0
    foreach term [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$inst getITerms]] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        lassign [$term getAvgXY] found pin_x pin_y
        set cells [register_behind [$term getNet]]
        if {![llength $cells]} {
            lappend read_missed [$inst getName]/[[$term getMTerm] getName]
            continue
        }
        set offset [expr {$halo + $row_height * (1 + $step % 2)}]
        if {$pin_y < $centre_y} {
            set y [expr {[$box yMin] / double($dbu) - $offset - $row_height}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $offset}]
        }
        set x [expr {$pin_x / double($dbu)}]
        foreach cell $cells {
            hold_at $cell $x $y
            set x [expr {$x + [[$cell getMaster] getWidth] / double($dbu)}]
        }
        incr read_bits
        incr step
    }
}
puts "SRAM read registers held at their pins: $read_bits"
if {[llength $read_missed]} {
    puts "SRAM outputs without a register of their own: [llength $read_missed] ([lrange $read_missed 0 9])"
}

# Port registers 12 um in from their pins, inside the core margin.
set die [$block getDieArea]
set port_bits 0
set port_missed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx|tx|pka|reg|key)_} $name] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set cells {}
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [input_loads $net]
        if {[llength $loads] <= 2 && [llength $loads] == [llength [lmap load $loads {if {[is_register $load]} {set load} else continue}]]} {
            set cells $loads
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_register [$driver getInst]]} {
            set cells [list [$driver getInst]]
        }
    }
    if {![llength $cells]} {
        lappend port_missed $name
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] <= [$die xMin]} {
        set x 22.0
    } elseif {[$pin xMax] >= [$die xMax]} {
        set x [expr {[$die xMax] / double($dbu) - 22.0 - 20.0}]
    } else {
        set y 22.0
    }
    foreach cell $cells {
        hold_at $cell $x $y
    }
    incr port_bits
}
puts "port registers held at their pins: $port_bits"
if {[llength $port_missed]} {
    puts "ports not landing in a register: [llength $port_missed] ([lrange $port_missed 0 19])"
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the placer puts at the pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing only weights the nets here. With its resizer changes kept, the placer rebuffers every
# failing net on its own, ahead of the repair below.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer takes every placement blockage as a hard one, so the partial blockages of
# the floorplan, which only steer global placement, are removed here.
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
set domains [dict create clk_core {} clk_reg {} clk_key {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}
set index 0
foreach chain [order_chains [dict get $domains clk_core] 6] {
    stitch_chain $chain $index clk_core
    incr index
}
stitch_chain [lindex [order_chains [dict get $domains clk_reg] 1] 0] 6 clk_reg
stitch_chain [lindex [order_chains [dict get $domains clk_key] 1] 0] 7 clk_key

# SCAN OUTPUT BUFFERS
# buffer_ports passed over the scan outputs in R12, whose gates still had an input tied low
# before stitching. Each gets its buffer at the pin once the chain's last flop drives it.
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] <= [$die xMin]} {
        set x 15.0
    } else {
        set y 15.0
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
}

# ELECTRICAL REPAIR
# Long nets are buffered every 400 um. In R06 the last failing path crossed the die on three
# weak gates, each driving 0.10 to 0.15 pF at a slew of 1.4 to 2 ns, which setup repair
# did not break up.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# SHARED TIE CELLS
# repair_tie_fanout gives every load a tie cell of its own: 4,400 sg13g2_tiehi and 850
# sg13g2_tielo in R16, 0.8 points of utilization. Ties in one 80 um square now merge until one
# drives 8 inputs, the Liberty fanout limit. The registers without reset are spread thinly, so
# on R16's placement 40 um squares would have kept 1,050 sg13g2_tiehi and 80 um squares 702.
# A tie on a macro pin is kept, because the routing stage puts no antenna diode on a tie-driven
# net.
proc share_tie_cells {master_name} {
    global block dbu
    set bins [dict create]
    set before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr before
        set net [output_net_of $inst]
        if {$net eq "NULL"} continue
        set loads {}
        foreach term [$net getITerms] {
            if {[$term getInst] ne $inst} {
                lappend loads $term
            }
        }
        set to_macro 0
        foreach term $loads {
            if {[[[$term getInst] getMaster] isBlock]} {
                set to_macro 1
            }
        }
        if {$to_macro || [llength [$net getBTerms]] || [llength $loads] == 0} continue
        lassign [$inst getLocation] x y
        set key [expr {$x / (80 * $dbu)}],[expr {$y / (80 * $dbu)}]
        dict lappend bins $key [list $x $inst $net $loads]
    }

    set removed 0
    dict for {key ties} $bins {
        set groups {}
        set group {}
        set count 0
        foreach tie [lsort -integer -index 0 $ties] {
            set loads [llength [lindex $tie 3]]
            if {$count + $loads > 8 && [llength $group]} {
                lappend groups $group
                set group {}
                set count 0
            }
            lappend group $tie
            incr count $loads
        }
        lappend groups $group
        foreach group $groups {
            set keeper [lindex $group [expr {[llength $group] / 2}]]
            set keeper_net [lindex $keeper 2]
            foreach tie $group {
                lassign $tie x inst net loads
                if {$inst eq [lindex $keeper 1]} continue
                foreach term $loads {
                    $term disconnect
                    $term connect $keeper_net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "$master_name: [expr {$before - $removed}] of $before tie cells kept"
}
share_tie_cells sg13g2_tielo
share_tie_cells sg13g2_tiehi

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Six passes an endpoint keep the stage to minutes. What is still failing after them is left for
# the later stages, and the checkpoint is written all the same.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place) -max_passes 6 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] && $count > 0} {
    error "$count unconstrained endpoints"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$inst getName] is not fixed"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
        }
    }
}

# CHECKPOINT
write_db $stage_dir/place.odb
write_verilog $stage_dir/sse_top.v
write_stage_report place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $stage_dir/place_paths.rpt
report_checks -path_delay max -digits 3 >> $stage_dir/place_paths.rpt
