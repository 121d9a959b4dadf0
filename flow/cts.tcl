source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

open_checkpoint $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS OFF THE TREE
# The tree builder would give the macros a short tree of their own, balanced against nothing.
# Their clock pins come off clk_core here and are tapped from the register tree below.
set sram_terms [sram_clock_pins]
foreach term $sram_terms {
    if {[[$term getNet] getName] ne "clk_core"} {
        error "[[$term getInst] getName]/A_CLK is not on clk_core"
    }
    $term disconnect
}

# CLOCK TREES
# Liberty's fanout limit of 8 holds on clock nets too, so no cluster is larger. Trunks are
# buffered every 100 um, because at 200 um the root of clk_reg drove more than 8 loads.
# The tree gets no non-default rule, because the global router spends its congestion
# iterations on each such net before it drops the rule. Dummy loads are left out: in R10 the
# builder added 809 of them, 206 on sg13g2_inv_1, which is no clock cell.
# Buffers are sized for their loads. A leaf drives at most 8 flops within 60 um, which
# sg13g2_buf_4 serves, and a trunk buffer 100 um of wire and up to 8 buffers, which sg13g2_buf_8
# serves. Left to choose, the builder took sg13g2_buf_16 for 3,022 of R12's 3,051 drivers, at
# 45 um2 each and 48.8 of the block's 97.8 mW. A root drives no more than a trunk buffer, so it
# is sg13g2_buf_8 as well. R16's trees held 375 sg13g2_buf_16 roots, 288 of them driving four
# registers each.
repair_clock_inverters
set tree_buffers [lsearch -all -inline $clock_cells sg13g2_buf_*]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# REGISTERS OFF THE TRUNKS
# Each register that the builder left on a trunk net (trunk_registers in clock_report.tcl) moves
# to the nearest leaf net of the same root with fewer than 8 loads, if one is within 100 um, and
# otherwise gets a leaf buffer of its own at its clock pin. Either way its clock pin gets a
# leaf's slew and a leaf's latency. R15's tree left 61 registers on trunks, up to 800 um from
# the trunk buffer; three of their clock pins read up to 262 ps at the typical corner against
# the 150 ps clock slew limit. Leaves lie within 60 um, so that 100 um leaves a buf_4 a short
# load; in a trial on R15's placement, 7 of the 61 had no free leaf that near.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set leaf 1
    set registers 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[[$term getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set leaf 0
        } elseif {[string match sg13g2_*df* $master]} {
            incr registers
        }
    }
    if {$leaf && $registers} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net [[tree_root $net] getName] $x $y]
    }
}
set moved 0
set buffered 0
foreach found [trunk_registers] {
    lassign $found term trunk
    set register [$term getInst]
    set root [[tree_root $trunk] getName]
    lassign [$term getAvgXY] found x y
    set best NULL
    set best_distance [expr {100 * $dbu}]
    foreach leaf $leaves {
        lassign $leaf net leaf_root leaf_x leaf_y
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $best_distance} continue
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= 8} continue
        set best $net
        set best_distance $distance
    }
    $term disconnect
    if {$best ne "NULL"} {
        $term connect $best
        incr moved
        puts [format "register %s: %s to %s, %.0f um from its leaf buffer" [$register getName] \
            [$trunk getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    set suffix [incr buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_trunk_$suffix]
    $buffer setLocation [lindex [$register getLocation] 0] [lindex [$register getLocation] 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_trunk_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    $term connect $net
    puts "register [$register getName]: [$trunk getName] to a leaf buffer of its own, clkbuf_trunk_$suffix"
}
puts "registers off trunk nets: $moved to leaf nets, $buffered on leaf buffers of their own"
estimate_parasitics -placement

# SRAM TAPS
# Each macro is clocked through a buffer at its pin, fed from the ungated tree buffer that lands
# it nearest 0.35 ns ahead of the registers' mean at the slow corner. Up to 0.5 ns ahead gives
# the read path time and eases the macros' 1.05 ns hold on data and mask.
proc ungated {inst} {
    global tree_buffers
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[$net getName] eq "clk_core"} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $tree_buffers} {
            return 0
        }
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_buffers || ![ungated $inst]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 8} continue
    if {[catch {pin_clock_arrival [$inst getName]/X clk_core slow} arrival]} continue
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] $arrival $x $y]
}
if {![llength $taps]} {
    error "no ungated clk_core tree buffer has a free load for the SRAMs"
}
puts "SRAM taps: [llength $taps] ungated tree buffers with a free load"

# A tap more than 0.1 ns off the target is taken only when no other is left, so that distance
# never trades the lead out of its window.
proc choose_tap {x y target} {
    global taps dbu
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {[llength [$net getITerms]] > 8} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set miss [expr {abs($arrival - $target)}]
        set cost [expr {$miss + 0.0005 * $distance + ($miss > 0.1 ? 10.0 : 0.0)}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

set sram_lead 0.35
set register_mean [mean_clock_arrival clk_core slow]
set links {}
foreach term $sram_terms {
    set macro [$term getInst]
    lassign [$term getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
        set buffer_y [expr {[$box yMax] + 12 * $dbu}]
    } else {
        set buffer_y [expr {[$box yMin] - 16 * $dbu}]
    }
    set suffix [string map {. _ / _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_sram_$suffix]
    $buffer setLocation [expr {round($pin_x)}] $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $term connect $net
    set tap [choose_tap $pin_x $buffer_y [expr {$register_mean - $sram_lead - 0.2}]]
    [$buffer findITerm A] connect [lindex $tap 0]
    lappend links [list $buffer $macro $tap]
}
global_connect

# The first tap assumes 0.2 ns through the link. Two more rounds choose again with the link's
# measured delay.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk_core slow]
    set next {}
    foreach link $links {
        lassign $link buffer macro tap
        set link_delay [expr {[pin_clock_arrival [$macro getName]/A_CLK clk_core slow] - [lindex $tap 1]}]
        [$buffer findITerm A] disconnect
        lassign [[$buffer findITerm X] getAvgXY] found x y
        set tap [choose_tap $x $y [expr {$register_mean - $sram_lead - $link_delay}]]
        [$buffer findITerm A] connect [lindex $tap 0]
        lappend next [list $buffer $macro $tap]
        puts [format "SRAM tap %s: %s, link %.3f ns" [$macro getName] [[lindex $tap 0] getName] $link_delay]
    }
    set links $next
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean arrival only once the tree exists, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open $stage_dir/clocks_before_repair.rpt w]
report_clock_arrivals $file
close $file
puts [exec cat $stage_dir/clocks_before_repair.rpt]
report_wns
report_tns

# TIMING REPAIR
# Hold is repaired at both corners with 0.05 ns kept over the SDC's own uncertainty, for the
# wires that routing adds.
repair_timing -setup -setup_margin $setup_margin(cts) -max_passes 6 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
foreach term $sram_terms {
    foreach corner {slow fast} {
        set lead [expr {[mean_clock_arrival clk_core $corner] - [pin_clock_arrival [[$term getInst] getName]/A_CLK clk_core $corner]}]
        if {$lead < 0.0 || $lead > 0.5} {
            error [format "SRAM %s is clocked %.3f ns ahead at the %s corner, outside 0 to 0.5 ns" [[$term getInst] getName] $lead $corner]
        }
    }
}
set trunk [trunk_registers]
if {[llength $trunk]} {
    error "[llength $trunk] registers are clocked from trunk nets, first [[[lindex $trunk 0 0] getInst] getName]"
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 9} {
        error "clock net [$net getName] drives more than 8 loads"
    }
}
if {!$clock_nets} {
    error "no net is marked as a clock net"
}

# CHECKPOINT
write_db $stage_dir/cts.odb
write_stage_report cts
set file [open $stage_dir/clocks.rpt w]
report_clock_arrivals $file
report_clock_drivers $file
close $file
puts [exec cat $stage_dir/clocks.rpt]
report_clock_skew -setup -digits 3 > $stage_dir/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $stage_dir/clock_skew.rpt
report_clock_latency -digits 3 >> $stage_dir/clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $stage_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $stage_dir/cts_paths.rpt
