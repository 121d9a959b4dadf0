yosys -import
plugin -i slang

set tech_dir $::env(TECH_DIR)
set out_dir $::env(STAGE_DIR)
source $tech_dir/tech.tcl
set slow_lib [lindex $libs(slow) 0]

# KIT CELLS AND MACROS
# The RTL instantiates the clock gate and a few AND cells of the kit, and the SRAM wrappers
# instantiate the macros. All of them are read as black boxes from their slow Liberty.
foreach lib $libs(slow) {
    read_liberty -lib $lib
}

# ELABORATION
read_slang --top sse_top {*}$::env(RTL_FILES)
hierarchy -check -top sse_top

# Assertions are for the bench and leave no cell.
chformal -remove

# GENERIC SYNTHESIS
# The coarse steps of synth are written out so that memory widening can be left out. Widening
# folds the words of a small register array into word 0 (channel_wdata[1] becomes the upper half
# of channel_wdata[0]), and the comparison with the RTL then cannot pair those flops by name.

# Flip-flops are left out of opt_merge. The RTL copies some registers on purpose to split their
# load (the GHASH running flag, the hub's owner copies), and a merged copy leaves its RTL register
# without a partner, which makes everything it feeds differ in the comparison with the RTL.
# Constant and unused flops are still removed by opt_dff and opt_clean.
proc opt_keep_copies {args} {
    yosys opt {*}$args {t:$*dff*} {t:$_*DFF*_} %u %n
    yosys opt_dff {*}[lsearch -all -inline -regexp $args {^-no(dffe|sdff)$}]
    yosys opt_clean
}

yosys proc
check
flatten
opt_expr
opt_clean
check
opt_keep_copies -nodffe -nosdff
fsm
opt_keep_copies
wreduce
peepopt
opt_clean
alumacc
share
opt_keep_copies
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
opt_clean
memory_collect
opt_clean

opt_keep_copies -fast -full
memory_map
opt_keep_copies -full
techmap
opt_keep_copies -fast

# REGISTER NAMES
# Each flop is named after the register it holds, so equivalence and the scan script can match it.
splitnets
opt_clean -purge
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -undriven -purge

set abc_constraints $out_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.02"
close $file
# ABC maps with its classic mapper. On the SHA-384 unit alone, without wires, Yosys's default
# script for -D gave 13.5 ns at the slow corner and this one 4.4 ns, for about a fifth more area.
# Yosys passes -D only where the script says {D}, so map and upsize name it. dnsize is left
# without a target, because with one it lengthens paths up to the target to save area.
# The target is the period less the synthesis margin: 0.25 ns of uncertainty, the 5% late
# derate (0.4 ns), a scan flop's clock-to-output and setup (0.7 ns) and 1 ns for wires.
source [file join [file dirname [info script]] margins.tcl]
set abc_target [expr {round((8.5 - $setup_margin(synthesis)) * 1000)}]
set abc_script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c"
abc -D $abc_target -script $abc_script -liberty $slow_lib -constr $abc_constraints {*}$dont_use_args
opt_clean -purge

# CLEAN-UP
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# NETLIST AND CELL COUNT
tee -o $out_dir/cells.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/sse_top.v
