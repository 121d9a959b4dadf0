source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design sse_top
read_sdc $::env(SDC)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
# scan_replace stops the tool on IHP once the power grid exists, so flops are swapped here and
# stitched by location after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable ""
foreach term [[$block findNet scan_en] getITerms] {
    set inst [$term getInst]
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs [[$other getNet] getName]
        }
    }
    if {[lsort $inputs] eq {scan_en scan_mode}} {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set scan_enable [$other getNet]
            }
        }
    }
}
if {$scan_enable eq ""} {
    error "no gate of scan_en and scan_mode drives a scan enable"
}
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        $enable connect $scan_enable
        incr scan_flops
    }
}
puts "scan flops: $scan_flops on [$scan_enable getName]"

# OUTLINE
# The outline was fixed at RTL freeze from the first synthesis: a 1.4:1 bounding box with the
# north-east notch taking a third of the width and 40% of the height. Its area is a locked goal,
# so it is stated here and not derived again from the netlist.
set dbu [$block getDbUnitsPerMicron]
set die_width 2725.44
set die_height 1946.70
set notch_x 1817.28
set notch_y 1168.02
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "cells %.0f um2, macros %.0f um2, L core %.0f um2, %.1f%% filled before scan, tree and repair" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# OUTLINE AND ROWS
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# The notch is left out of the core: rows stop short of it, and placement and routing blockages
# keep every shape of the block off it and out of its margin.
set keep_x [expr {$notch_x - $margin_x}]
set keep_y [expr {$notch_y - $margin_y}]
set keep_x_dbu [expr {round($keep_x * $dbu)}]
set keep_y_dbu [expr {round($keep_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y_dbu} continue
    set site [$row getSite]
    set count [expr {($keep_x_dbu - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] \
        HORIZONTAL $count [$site getWidth]
    odb::dbRow_destroy $row
}
set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $keep_x_dbu $keep_y_dbu $die_width_dbu $die_height_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] $die_width_dbu $die_height_dbu
}
odb::dbStringProperty_create $block sse_notch [list $keep_x $keep_y $notch_x $notch_y]

# TRACKS
# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc find_macro {master_name instance_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${instance_name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name named $instance_name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orientation} {
    global site_width row_height margin_x margin_y
    set x [expr {$margin_x + $site_width * round(($x - $margin_x) / $site_width)}]
    set y [expr {$margin_y + $row_height * round(($y - $margin_y) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_height [expr {[[[ord::get_db] findMaster $buffer_master] getHeight] / double($dbu)}]
set store_width [expr {[[[ord::get_db] findMaster $store_master] getWidth] / double($dbu)}]
set store_height [expr {[[[ord::get_db] findMaster $store_master] getHeight] / double($dbu)}]

# Buffer column, 90 um in from the west edge. Each channel holds a bank pair's read registers and
# write path, with the pins of both macros facing it. In R11 the 79 um channels could not carry
# their horizontal nets, and global routing detoured a 360 um net of the transmit port over
# 2,400 um, so the channels are 32 rows high and the gap between the pairs gives up 4 rows.
set column_x 90.0
set channel 120.96                ;# 32 rows
set gap 45.36                     ;# 12 rows
set rx1_y $margin_y
set rx0_y [expr {$rx1_y + $buffer_height + $channel}]
set tx1_y [expr {$rx0_y + $buffer_height + $gap}]
set tx0_y [expr {$tx1_y + $buffer_height + $channel}]
place_at [find_macro $buffer_master u_rx1] $column_x $rx1_y MX
place_at [find_macro $buffer_master u_rx0] $column_x $rx0_y R0
place_at [find_macro $buffer_master u_tx1] $column_x $tx1_y MX
place_at [find_macro $buffer_master u_tx0] $column_x $tx0_y R0

# Key store in the south-east corner, pins up to the key FIFO and the accelerator link.
set key_x [expr {floor(($die_width - $margin_x - $store_width) / $site_width) * $site_width}]
place_at [find_macro $store_master u_key] $key_x $margin_y MX

# Context store against the north edge, pins down, stopping 38 um short of the notch.
set ctx_x [expr {$keep_x - 28.0 - $store_width}]
set ctx_y [expr {floor(($die_height - $margin_y - $store_height - $margin_y) / $row_height) * $row_height + $margin_y}]
place_at [find_macro $store_master u_ctx] $ctx_x $ctx_y R0

# Keep-outs of 10 um round every macro.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The buffer column's channels and the gap between its pairs carry the macro buses, the message
# ports and the hub's read registers and write path. In R08 the placer packed them to the core's
# density and their horizontal routing overflowed by one or two tracks a gcell, so placement
# there is held to 40% of the area.
set buffer_width [expr {[[[ord::get_db] findMaster $buffer_master] getWidth] / double($dbu)}]
set column_east [expr {$column_x + $buffer_width + $halo}]
foreach {bottom top} [list \
        [expr {$rx1_y + $buffer_height}] $rx0_y \
        [expr {$rx0_y + $buffer_height}] $tx1_y \
        [expr {$tx1_y + $buffer_height}] $tx0_y] {
    create_blockage -region [list $margin_x $bottom $column_east $top] -max_density 40
}

# No vertical layer crosses the buffer macros, so a net between a channel and the area north of
# the column detours round the column's east end. In R12 the placer filled that area with the
# round engine, against the plan, and 110 nets detoured by 700 um on average. Placement there
# is held to 20%, room for the register bridge and the context store's read registers.
create_blockage -region [list $margin_x [expr {$tx0_y + $buffer_height + $halo}] $column_east [expr {$die_height - $margin_y}]] \
    -max_density 20

# A row piece narrower than the gap between two TopMetal1 straps reaches a strap of one net at
# most, and pdngen cannot repair it once Metal5 crosses it. Such pieces are removed, which takes
# the 18 um strip between the context store and the notch.
set strap_gap [expr {round(37.8 * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $strap_gap} {
        odb::dbRow_destroy $row
    }
}

# PINS
proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} {
        return 0
    }
    return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

# Spreads the ports that match each pattern, in order and by bit, evenly along one edge between
# two coordinates, on the track grid of that edge's pin layer.
proc place_pin_row {patterns edge from to} {
    global die_width die_height
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -command bit_order $matched]
    }
    if {$edge in {west east}} {
        set layer Metal3
        set pitch 0.42
        set size {0.8 0.2}
    } else {
        set layer Metal2
        set pitch 0.48
        set size {0.2 0.8}
    }
    set step [expr {($to - $from) / double([llength $names])}]
    if {$step < 2 * $pitch} {
        error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set track [expr {$pitch * round($position / $pitch)}]
        switch $edge {
            west { set location [list 0 $track] }
            east { set location [list $die_width $track] }
            south { set location [list $track 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Each pin is centred on the die edge, which the placer reports as a snap for every one.
suppress_message PPL 70

set rx_channel [expr {$rx1_y + $buffer_height}]
set tx_channel [expr {$tx1_y + $buffer_height}]
set column_top [expr {$tx0_y + $buffer_height}]
place_pin_row {rx_valid rx_ready rx_last rx_keep* rx_data*} west [expr {$rx_channel - 20}] [expr {$rx_channel + $channel + 20}]
place_pin_row {tx_valid tx_ready tx_last tx_keep* tx_data*} west [expr {$tx_channel - 20}] [expr {$tx_channel + $channel + 20}]
place_pin_row {clk_core rst_core_n} west [expr {$rx0_y + $buffer_height}] [expr {$tx1_y}]
place_pin_row {clk_reg rst_reg_n scan_in[6] scan_out[6] reg_req reg_write reg_ack reg_irq reg_addr* reg_wdata* reg_rdata*} \
    west [expr {$column_top + 40}] [expr {$die_height - $margin_y - 20}]

set key_pins_to [expr {$key_x - 2 * $halo}]
place_pin_row {clk_key rst_key_n scan_in[7] scan_out[7] key_valid key_ready key_last key_slot* key_stream* key_data*} \
    south [expr {$key_pins_to - 260}] $key_pins_to
place_pin_row {scan_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]} \
    south [expr {$key_pins_to - 360}] [expr {$key_pins_to - 280}]

place_pin_row {pka_req_valid pka_req_ready pka_req_last pka_req_data*} east [expr {$margin_y + $store_height + 2 * $halo}] [expr {($margin_y + $store_height + $keep_y) / 2}]
place_pin_row {pka_rsp_valid pka_rsp_ready pka_rsp_last pka_rsp_data*} east [expr {($margin_y + $store_height + $keep_y) / 2}] [expr {$keep_y - 20}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports left unplaced: $unplaced"
}

# CHECKPOINT
write_db $stage_dir/floorplan.odb
write_stage_report floorplan
