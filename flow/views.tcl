source [file join [file dirname [info script]] common.tcl]

if {$::env(VIEW_STEP) eq "abstract"} {

    # DESIGN
    read_db $::env(INPUT_DB)

    # ABSTRACT
    # The block's pins lie on Metal2 and Metal3 at the die edge and its supply pins on TopMetal1.
    # Every layer that carries wiring is blocked, so the top routes nothing over the block.
    # write_abstract_lef blocks the whole bounding box, so the notch is cut out of each layer's
    # obstruction afterwards and the L is given on the OVERLAP layer, which leaves the notch free
    # for the chip's cells and wiring.
    lassign [notch_box] keep_x keep_y notch_x notch_y
    write_abstract_lef -bloat_occupied_layers $stage_dir/sse_top_box.lef
    exec python3 $flow_dir/lef_outline.py $stage_dir/sse_top_box.lef $notch_x $notch_y $stage_dir/sse_top.lef
    file delete $stage_dir/sse_top_box.lef
    exit
}

if {$::env(VIEW_STEP) eq "parasitics"} {

    # DESIGN
    read_db $::env(INPUT_DB)

    # PARASITICS
    # The kit's nominal rules are the only OpenRCX set, and its minimum and maximum sets differ
    # from them by about 12% in capacitance. The slow and fast corners scale the nominal
    # extraction by that much, as sign-off does. adjust_rc scales from the previous factor, not
    # from the extraction, so every file's total is checked against the typical one.
    proc total_capacitance {spef} {
        if {![file exists $spef]} {
            error "$spef was not written"
        }
        return [exec awk {/^\*D_NET/ {sum += $3} END {print sum + 0}} $spef]
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    foreach {corner scale} [list typ 1.0 {*}$capacitance_scale] {
        set spef $stage_dir/sse_top_$corner.spef
        file delete $spef
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $spef
        set total [total_capacitance $spef]
        if {$corner eq "typ"} {
            if {$total <= 0} {
                file delete $spef
                error "extraction found no routed net in $::env(INPUT_DB)"
            }
            set typical $total
        } elseif {abs($total / $typical - $scale) > 0.01} {
            file delete $spef
            error [format "%s holds %.3f pF of wire, %.3f times the typical corner's, not %.2f" $spef $total [expr {$total / $typical}] $scale]
        }
        puts [format "%s: %.3f pF of wire" $spef $total]
    }
    exit
}

# DESIGN
read_libraries
read_db $::env(INPUT_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/sse_top_$corner.spef
}

# CONSTRAINTS
# The mode's own SDC is read with its case analysis, once the tree is marked as built, so that
# every port budget names its reference register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $stage_dir/sse_top_$::env(MODE).sdc
