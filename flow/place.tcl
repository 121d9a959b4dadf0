source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan_chains.tcl

open_checkpoint $::env(INPUT_DB)

# ROUTING LAYERS
set_routing_resources

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the placer puts at the pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing only weights the nets here. With its resizer changes kept, the placer rebuffers every
# failing net on its own, ahead of the repair below.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer takes every placement blockage as a hard one, so the partial blockages of
# the floorplan, which only steer global placement, are removed here.
set block [ord::get_db_block]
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

# ELECTRICAL REPAIR
# Long nets are buffered every 400 um. In R06 the last failing path crossed the die on three
# weak gates, each driving 0.10 to 0.15 pF at a slew of 1.4 to 2 ns, which setup repair
# did not break up.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# The 0.2 ns margin covers the detours that routing adds to the placement estimate. Six passes
# an endpoint keep the stage to minutes. What is still failing after them is left for the RTL,
# and the checkpoint is written all the same.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -max_passes 6 -repair_tns 100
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
