# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# pcs transmit and receive
set_input_delay {*}$core_clock -max 4000 [get_ports {pcs_rx_* pcs_tx_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {pcs_rx_* pcs_tx_ready}]
set_output_delay {*}$core_clock -max 4000 [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_group pcs_tx_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {pcs_tx_data* pcs_tx_ctrl* pcs_tx_group pcs_tx_valid}]

# capture stream
set_input_delay {*}$core_clock -max 4000 [get_ports cap_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cap_ready]
set_output_delay {*}$core_clock -max 4000 [get_ports {cap_data* cap_keep* cap_sop* cap_eop* cap_channel* cap_status* cap_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {cap_data* cap_keep* cap_sop* cap_eop* cap_channel* cap_status* cap_valid}]

# register port
set_input_delay {*}$register_clock -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata* reg_error}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata* reg_error}]

# scan control, which reaches both domains
# scan_en and scan_mode are not held here, so that their changes between shift and capture are timed against these budgets
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$register_clock -max 4000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports {scan_en scan_mode}]
# Each budget's launch reaches the registers of both clocks, where the crossing bound of the functional period would
# hold the other clock's launch to 833 ps, so the paths from both ports are bounded by the shift period instead. Their
# hold is checked against the clock of the register as for any other port.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en scan_mode}]

# chain 0 on reg_clk
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[0]}]

# chains 1 to 15 on clk
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
