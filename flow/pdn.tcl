source [file join [file dirname [info script]] common.tcl]

open_checkpoint $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run parallel to Metal5, so they are tied by via stacks straight up to the
# TopMetal1 straps. Metal5 straps in the core gave pdngen unrepairable channels (PDN-0179) and
# would add nothing that the rails can reach. The TopMetal1 straps are the block's supply pins,
# and TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 75.60 -offset 37.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supply pins are Metal4 stripes. Metal5 straps every 30 um cross them, and at that
# pitch two straps of each net land in the 38 um band of VDD! at the pin edge in either
# orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 30.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "supply pins left unconnected: [lrange $unconnected 0 9]"
}

# CHECKPOINT
write_db $stage_dir/pdn.odb
write_stage_report pdn
