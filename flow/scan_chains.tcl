# CLOCK DOMAIN OF A PIN
# Walks back from a clock pin through clock gates, buffers and inverters to the clock port.
proc clock_port_of {term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} {
            set term [$inst findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

# FIRST STAGES OF SYNCHRONIZERS
# A flop whose D comes straight from a flop of another domain, a port or a tie cell is the first
# stage of a synchronizer. A chain must not end there, or the scan output becomes a second load
# of that stage.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[$driver findITerm SCD] ne "NULL" && [clock_port_of [$driver findITerm CLK]] ne $domain} {
            return 1
        }
    }
    return 0
}

# CHAIN ORDER
# Flops of one domain are cut into one strip each chain by x. Each chain runs north through the
# west half of its strip and back south through the east half, in 20 um bands, so that both of its
# ends lie by the scan pins on the south edge.
proc order_chains {flops count} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {20 * $dbu}]
    set chains {}
    set total [llength $located]
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
            set keyed {}
            foreach item $part {
                lassign $item inst x y
                set row [expr {$y / $band}]
                set sweep [expr {($row % 2) ? -$x : $x}]
                lappend keyed [list $inst $row $sweep]
            }
            set keyed [lsort -integer -index 2 $keyed]
            set keyed [lsort -integer -index 1 [expr {$direction eq "down" ? "-decreasing" : "-increasing"}] $keyed]
            foreach item $keyed {
                lappend order [lindex $item 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# STITCHING
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $term connect $net
    }
    return $net
}

proc stitch_chain {flops index domain} {
    set block [ord::get_db_block]
    set position [expr {[llength $flops] - 1}]
    while {$position > 0 && [first_stage [lindex $flops $position] $domain]} {
        incr position -1
    }
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # Tail into the scan_out gate, in place of the constant that the RTL leaves on it
    set gate ""
    foreach term [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set gate [$term getInst]
        }
    }
    if {$gate eq ""} {
        error "no gate drives scan_out\[$index\]"
    }
    set tied ""
    foreach term [$gate getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach driver [[$term getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
                set tied $term
            }
        }
    }
    if {$tied eq ""} {
        error "the gate of scan_out\[$index\] has no input tied low for the chain"
    }
    set tie_net [$tied getNet]
    $tied disconnect
    $tied connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $index: $domain, [llength $flops] flops"
}
