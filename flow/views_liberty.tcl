source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

# DESIGN
# Each corner and mode has a session of its own. With several corners loaded, the fast model took
# the slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $stage_dir/sse_top_$corner.spef

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, the clock ports' too, so the
# SDC's drivers are dropped before it is read. The shift SDC holds scan_mode high, which opens the
# scan ports' arcs and takes the resets around their synchronizers.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
set name sse_top_${mode}_$corner
write_timing_model -library_name $name $stage_dir/$name.lib
