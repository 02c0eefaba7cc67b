# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is 0 in the functional mode, so every scan flop takes D
set_case_analysis 0 [get_ports scan_en]
# scan_mode is 0 in the functional mode, which gates scan_out to a constant
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# pcs transmit and receive
set_input_delay {*}$core_clock -max 350 [get_ports {pcs_rx_* pcs_tx_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {pcs_rx_* pcs_tx_ready}]
set_output_delay {*}$core_clock -max 350 [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_group pcs_tx_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_group pcs_tx_valid}]

# capture stream
set_input_delay {*}$core_clock -max 450 [get_ports cap_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cap_ready]
set_output_delay {*}$core_clock -max 450 [get_ports {cap_data* cap_keep* cap_sop* cap_eop* cap_channel* cap_status* cap_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {cap_data* cap_keep* cap_sop* cap_eop* cap_channel* cap_status* cap_valid}]

# register port
set_input_delay {*}$register_clock -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 5000 [get_ports {reg_ack reg_rdata* reg_error}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata* reg_error}]

# scan inputs
# scan_in counts from an edge of its chain's clock only so that the SI pins it reaches are timed, and the bound below takes the place of a budget
set_input_delay 0 -clock reg_clk [get_ports {scan_in[0]}]
set_input_delay 0 -clock clk [get_ports [lmap chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {scan_in[%d]} $chain }]]
# scan_in only reaches SI pins, which scan_en deselects in this mode, so it is bounded like the resets and not budgeted
set_max_delay -ignore_clock_latency 833 -from [get_ports scan_in*]
# scan_in holds still in the functional mode, so there is no hold relation to check
set_false_path -hold -from [get_ports scan_in*]
