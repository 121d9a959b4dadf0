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
