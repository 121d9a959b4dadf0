source [file join [file dirname [info script]] common.tcl]

read_technology
read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
