# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc set_port_budget {clock delay patterns {add {}}} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $patterns"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside {*}$add -max $delay $inputs
        set_input_delay {*}$outside -add_delay -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside {*}$add -max $delay $outputs
        set_output_delay {*}$outside -add_delay -min 0.0 $outputs
    }
}

# MESSAGE STREAMS
set_port_budget clk_core 3.4 {rx_* tx_*}

# ACCELERATOR LINK
set_port_budget clk_core 3.8 {pka_*}

# REGISTER PORT
set_port_budget clk_reg 10.0 {reg_*}

# IDE KEY PORT
set_port_budget clk_key 8.0 {key_*}

# SCAN PORTS
set core_scan [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set reg_scan [expr {0.4 * [get_property [get_clocks clk_reg] period]}]
set key_scan [expr {0.4 * [get_property [get_clocks clk_key] period]}]
set_port_budget clk_core $core_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set_port_budget clk_core $core_scan {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set_port_budget clk_reg $reg_scan {scan_in[6] scan_out[6]}
set_port_budget clk_key $key_scan {scan_in[7] scan_out[7]}

# scan_en and scan_mode reach the flops and clock gates of all three domains.
set_port_budget clk_core $core_scan {scan_en scan_mode}
set_port_budget clk_reg $reg_scan {scan_en scan_mode} -add_delay
set_port_budget clk_key $key_scan {scan_en scan_mode} -add_delay

# RESETS
# A reset asserts asynchronously and is released through a synchronizer of its own clock, and in
# scan mode it reaches the flops directly. Only its delay is bounded, to one core period.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_core_n]
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# As rst_core_n, for the register domain.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_reg_n]
# As rst_core_n, for the register domain.
set_false_path -hold -from [get_ports rst_reg_n]
# As rst_core_n, for the key domain.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_key_n]
# As rst_core_n, for the key domain.
set_false_path -hold -from [get_ports rst_key_n]

# CLOCK DOMAIN CROSSINGS
# Each bound starts at the launching domain's registers. A port path into another domain, such
# as scan_en given against clk_key and reaching clk_core registers in shift, is then timed by the
# two clocks' own relation.
# Register bridge request level and held address and data: the core samples them through a
# synchronizer, and the held fields must settle within one core period of the level.
set_max_delay 8.5 -ignore_clock_latency -from [all_registers -clock clk_reg] -to [get_clocks clk_core]
# Bridge acknowledge level, held read data and the interrupt level, each taken into clk_reg
# through a synchronizer or after one.
set_max_delay 8.5 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_reg]
# Key FIFO write pointer in Gray code and the FIFO words it qualifies.
set_max_delay 8.5 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_key]
# Key FIFO read pointer in Gray code and the key-side reset request.
set_max_delay 8.5 -ignore_clock_latency -from [all_registers -clock clk_key] -to [get_clocks clk_core]
