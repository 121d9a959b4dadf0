# CLOCK ARRIVALS
# Arrivals are the early and late latencies' midpoint at each corner, measured as the SDC measures
# the port budgets, so that a lead read here is the lead that the budgets see.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    return $pins
}

proc pin_clock_arrival {name clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        error "no arrival of $clock at $name at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc register_arrivals {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [lsort -real $times]
}

proc report_clock_arrivals {file} {
    foreach clock {clk_core clk_reg clk_key} {
        foreach corner {slow fast} {
            set times [register_arrivals $clock $corner]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $file [format "%-8s %-4s registers %5d  min %.3f  mean %.3f  max %.3f  spread %.3f" \
                $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    foreach term [sram_clock_pins] {
        set name [[$term getInst] getName]/A_CLK
        set line [format "%-32s" [[$term getInst] getName]]
        foreach corner {slow fast} {
            set arrival [pin_clock_arrival $name clk_core $corner]
            set lead [expr {[mean_clock_arrival clk_core $corner] - $arrival}]
            append line [format "  %s arrival %.3f lead %.3f" $corner $arrival $lead]
        }
        puts $file $line
    }
}

# TREE DRIVERS
# Walks each clock from its port through buffers, inverters and clock gates, and counts the
# drivers by cell, their area and the deepest chain of them to a register.
proc report_clock_drivers {file} {
    global clock_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach clock {clk_core clk_reg clk_key} {
        set counts [dict create]
        set area 0.0
        set depth 0
        set level 0
        set nets [list [[$block findBTerm $clock] getNet]]
        set seen [dict create]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set inst [$term getInst]
                    set master [$inst getMaster]
                    if {[$master getName] ni $clock_cells || [dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    dict incr counts [$master getName]
                    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {[llength $next]} {
                incr level
            }
            set nets $next
        }
        set line [format "%-8s drivers %5d  levels %2d  area %8.0f um2 " $clock [dict size $seen] $level $area]
        foreach name [lsort [dict keys $counts]] {
            append line " $name [dict get $counts $name]"
        }
        puts $file $line
    }
}

# REGISTERS ON TRUNK NETS
# A clock net that drives tree buffers or inverters is a trunk; the SRAMs' link buffers, which
# hang on leaf nets by design, and clock gates do not count. The tree builder hangs a register
# that it left out of every cluster on the trunk above, up to 800 um from the trunk buffer (61
# registers in R15), where the register's clock pin takes the trunk's slew. Returns each such
# register's clock pin with its trunk net.
proc trunk_registers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffers 0
        set registers {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && ![string match clkbuf_sram_* [[$term getInst] getName]]} {
                incr buffers
            } elseif {[string match sg13g2_*df* [$master getName]] && [[$term getMTerm] getName] eq "CLK"} {
                lappend registers $term
            }
        }
        if {$buffers} {
            foreach term $registers {
                lappend found [list $term $net]
            }
        }
    }
    return $found
}

# The root of a tree net: up through tree buffers to the net that a port or a clock gate drives.
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock tree deeper than 64 buffers above [$net getName]"
}
