source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_libraries
read_db $::env(INPUT_DB)

# PARASITICS
# The kit's nominal rules are the only OpenRCX set. The slow and fast corners scale the nominal
# extraction by 12% in capacitance, as sign-off does, so that hold is repaired against the
# smaller loads of the fast corner.
proc total_capacitance {spef} {
    return [exec awk {/^\*D_NET/ {sum += $3} END {print sum + 0}} $spef]
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
foreach {corner scale} [list typ 1.0 {*}$capacitance_scale] {
    set spef $stage_dir/route_$corner.spef
    file delete $spef
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    set total [total_capacitance $spef]
    if {$corner eq "typ"} {
        if {$total <= 0} {
            error "extraction found no routed net in $::env(INPUT_DB)"
        }
        set typical $total
    } elseif {abs($total / $typical - $scale) > 0.01} {
        file delete $spef
        error [format "%s holds %.3f times the typical wire capacitance, not %.2f" $spef [expr {$total / $typical}] $scale]
    }
}
