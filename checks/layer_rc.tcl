source [file join [file dirname [info script]] .. flow common.tcl]

# OUTPUTS
# Outputs of an earlier run go first, so that a run that stops early leaves nothing to read.
foreach name {layer_rc.rpt layer_rc.csv layer_rc_nets.csv layer_rc_paths.csv extracted.spef} {
    file delete $stage_dir/$name
}

# DESIGN
# The SDC is read once, after the placement estimate as in the route stage, so that every
# parasitic source below is timed against the same port budgets.
read_libraries
read_db $::env(INPUT_DB)
source $flow_dir/layer_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set slow [sta::find_scene slow]

# SELECTION
set min_length_um [expr {[info exists ::env(MIN_LENGTH_UM)] ? $::env(MIN_LENGTH_UM) : 100.0}]
set min_share 0.8
set path_count 100
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
        set layer_capacitance([$layer getName]) [est::layer_capacitance $layer $slow]
    }
}

# ROUTED LENGTH PER LAYER
# Lengths are taken along the centre line between the wire's points, so the end extensions of
# each segment are left out, as they are in set_layer_rc times length.
set iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets {}
set unmapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer $routing_layers {
        set length($layer) 0
    }
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        set point [odb::dbWirePath_point_get $wire_path]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set next_x [$point getX]
            set next_y [$point getY]
            if {![[odb::dbWirePathShape_shape_get $path_shape] isVia]} {
                set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
                incr length($layer) [expr {abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        }
    }
    set total 0
    set top_layer ""
    set top_length 0
    foreach layer $routing_layers {
        incr total $length($layer)
        if {$length($layer) > $top_length} {
            set top_layer $layer
            set top_length $length($layer)
        }
    }
    if {$total < $min_length_um * $dbu || $top_length < $min_share * $total} continue
    if {[lsearch -exact $signal_layers $top_layer] < 0} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        incr unmapped
        continue
    }
    set lengths {}
    set estimate 0.0
    foreach layer $routing_layers {
        set um [expr {double($length($layer)) / $dbu}]
        dict set lengths $layer $um
        set estimate [expr {$estimate + $um * 1e-6 * $layer_capacitance($layer)}]
    }
    lappend nets [list [$net getName] $sta_net $top_layer $lengths $estimate]
}
puts "qualifying nets: [llength $nets], unmapped in the timer: $unmapped"

# TIMING UNDER EACH SOURCE
proc net_capacitances {source} {
    global nets slow net_capacitance
    foreach entry $nets {
        lassign $entry name sta_net
        set net_capacitance($source,$name) [$sta_net wire_capacitance $slow max]
    }
}

proc endpoint_timing {source} {
    global endpoints slow arrival slack
    foreach endpoint $endpoints {
        set worst ""
        foreach path_end [find_timing_paths -to $endpoint -path_delay max -scenes $slow] {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        set name [get_full_name $endpoint]
        if {$worst eq ""} {
            error "no setup path to $name under the $source parasitics"
        }
        set arrival($source,$name) [sta::time_sta_ui [$worst data_arrival_time]]
        set slack($source,$name) [sta::time_sta_ui [$worst slack]]
    }
}

proc worst_slack {} {
    global slow
    return [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
}

set sources placement
set wns(placement) [worst_slack]
net_capacitances placement
set endpoints {}
set path_ends [find_timing_paths -path_delay max -scenes $slow -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    lappend endpoints [$path_end pin]
}
endpoint_timing placement

# A database saved without its global route guides gets no global routing estimate.
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    lappend sources global_routing
    set wns(global_routing) [worst_slack]
    net_capacitances global_routing
    endpoint_timing global_routing
} else {
    puts "the database holds no global route, so the global routing estimate is left out"
}

# EXTRACTION
# Extraction is scaled to the slow corner, as the flow's estimates are, so that like is compared
# with like.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set scale [dict get $capacitance_scale slow]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $stage_dir/extracted.spef
read_spef $stage_dir/extracted.spef
lappend sources extracted
set wns(extracted) [worst_slack]
net_capacitances extracted
endpoint_timing extracted

# NET TABLE
proc csv_field {text} {
    if {[regexp {[,"]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

set file [open $stage_dir/layer_rc_nets.csv w]
set header {net layer length_um}
foreach layer $routing_layers {
    lappend header ${layer}_um
}
lappend header layer_rc_ff placement_ff global_routing_ff extracted_ff
puts $file [join $header ,]
foreach entry $nets {
    lassign $entry name sta_net top_layer lengths estimate
    set row [list [csv_field $name] $top_layer [format %.3f [tcl::mathop::+ {*}[dict values $lengths]]]]
    foreach layer $routing_layers {
        lappend row [format %.3f [dict get $lengths $layer]]
    }
    lappend row [format %.4f [expr {$estimate * 1e15}]]
    foreach source {placement global_routing extracted} {
        if {[info exists net_capacitance($source,$name)]} {
            lappend row [format %.4f [expr {$net_capacitance($source,$name) * 1e15}]]
        } else {
            lappend row ""
        }
    }
    puts $file [join $row ,]
}
close $file

# PATH TABLE
set file [open $stage_dir/layer_rc_paths.csv w]
puts $file "endpoint,placement_arrival_ns,global_routing_arrival_ns,extracted_arrival_ns,placement_slack_ns,global_routing_slack_ns,extracted_slack_ns"
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set row [list [csv_field $name]]
    foreach figure {arrival slack} {
        foreach source {placement global_routing extracted} {
            if {[info exists ${figure}($source,$name)]} {
                lappend row [format %.4f [set ${figure}($source,$name)]]
            } else {
                lappend row ""
            }
        }
    }
    puts $file [join $row ,]
}
close $file

# SUMMARY
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc statistic {figure values} {
    if {![llength $values]} {
        return ""
    }
    return [format %.4f [$figure $values]]
}

# A net that the SPEF did not annotate reads zero extracted capacitance, so it is counted
# apart and kept out of the ratios.
set not_annotated 0
set layer_rows {}
foreach layer $signal_layers {
    set ratios {}
    foreach source {placement global_routing} {
        set source_ratios($source) {}
    }
    set sum_xy 0.0
    set sum_xx 0.0
    foreach entry $nets {
        lassign $entry name sta_net top_layer lengths estimate
        if {$top_layer ne $layer} continue
        set extracted $net_capacitance(extracted,$name)
        if {$extracted <= 0} {
            incr not_annotated
            continue
        }
        lappend ratios [expr {$extracted / $estimate}]
        foreach source {placement global_routing} {
            if {[info exists net_capacitance($source,$name)] && $net_capacitance($source,$name) > 0} {
                lappend source_ratios($source) [expr {$extracted / $net_capacitance($source,$name)}]
            }
        }
        set layer_length [dict get $lengths $layer]
        set rest [expr {$estimate - $layer_length * 1e-6 * $layer_capacitance($layer)}]
        set sum_xy [expr {$sum_xy + $layer_length * ($extracted - $rest)}]
        set sum_xx [expr {$sum_xx + $layer_length ** 2}]
    }
    set fit ""
    if {$sum_xx > 0} {
        set fit [format %.4e [expr {$sum_xy / $sum_xx * 1e12}]]
    }
    lappend layer_rows [list $layer [llength $ratios] [format %.4e [expr {$layer_capacitance($layer) * 1e6}]] \
        [statistic median $ratios] [statistic mean $ratios] \
        [statistic median $source_ratios(placement)] [statistic median $source_ratios(global_routing)] $fit]
}

set file [open $stage_dir/layer_rc.csv w]
puts $file "layer,nets,layer_rc_pf_per_um,median_ratio,mean_ratio,placement_median_ratio,global_routing_median_ratio,fit_pf_per_um"
foreach row $layer_rows {
    puts $file [join $row ,]
}
close $file

set file [open $stage_dir/layer_rc.rpt w]
puts $file "database       $::env(INPUT_DB)"
puts $file "rules          $rcx_rules"
puts $file "corner         slow, setup"
puts $file "nets           [llength $nets]"
puts $file "selection      signal nets over $min_length_um um with at least [expr {round($min_share * 100)}]% of their length on one of $signal_layers"
puts $file "unmapped       $unmapped"
puts $file "not_annotated  $not_annotated"
puts $file "sources        $sources"
foreach source $sources {
    puts $file [format "wns_%-10s %.3f" ${source}_ns $wns($source)]
}
puts $file ""
puts $file "Ratios are extracted over estimated wire capacitance, per net. The fit is the least-squares"
puts $file "slope through the origin of extracted capacitance, less the set_layer_rc figure for the"
puts $file "net's wire on other layers, against length on the layer (pF/um). Arrivals are data"
puts $file "arrival times, launch clock latency included, at the $path_count endpoints worst under the"
puts $file "placement estimate, each taken on its worst path under every source."
puts $file ""
puts $file [format "%-8s %6s %11s %8s %8s %10s %10s %11s" layer nets layer_rc median mean placement global fit]
foreach row $layer_rows {
    puts $file [format "%-8s %6s %11s %8s %8s %10s %10s %11s" {*}[lmap value $row {if {$value eq ""} {string cat -} {string cat $value}}]]
}
puts $file ""
foreach source [lrange $sources 0 end-1] {
    set ratios {}
    foreach endpoint $endpoints {
        set name [get_full_name $endpoint]
        if {$arrival($source,$name) > 0} {
            lappend ratios [expr {$arrival(extracted,$name) / $arrival($source,$name)}]
        }
    }
    if {![llength $ratios]} {
        puts $file "arrival extracted/$source: no endpoint with a positive arrival"
        continue
    }
    set sorted [lsort -real $ratios]
    set last [expr {[llength $sorted] - 1}]
    puts $file [format "arrival extracted/%s over %d endpoints: min %.3f p10 %.3f median %.3f mean %.3f p90 %.3f max %.3f" \
        $source [llength $sorted] [lindex $sorted 0] [lindex $sorted [expr {round(0.1 * $last)}]] \
        [median $ratios] [mean $ratios] [lindex $sorted [expr {round(0.9 * $last)}]] [lindex $sorted end]]
}
puts $file "complete"
close $file
puts [exec cat $stage_dir/layer_rc.rpt]
