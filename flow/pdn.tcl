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
# pdngen drops a rail's via stack to TopMetal1 wherever a Metal5 strap, with its spacing, covers
# it, and a rail that loses every stack is an unrepairable channel (PDN-0179). The Metal5 straps
# are therefore 1.2 um wide and centred between two rails, 1.89 um from each. Both layers run
# east-west, so a strap meets the rails only through the TopMetal1 straps it crosses.
# The first pair of TopMetal1 straps lands in the 70 um of rows west of the buffer column, so
# that both nets reach them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.20 -spacing 17.70 -pitch 75.60 -offset 16.41
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 75.60 -offset 15.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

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
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected throughout"
    }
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
