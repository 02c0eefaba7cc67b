# Constraints of the flat chip-level timing's small case, in the form of the hand-off constraints:
# clocks, case analysis, drivers and loads, uncertainty, derates, and port budgets against reference pins.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_propagated_clock [all_clocks]

# the scan controls hold still in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the two clocks share no path
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks reg_clk]

set core_clock [list -clock clk -reference_pin [get_pins {r3/CLK}]]
set register_clock [list -clock reg_clk -reference_pin [get_pins {r4/CLK}]]

set_input_delay {*}$core_clock -max 350 [get_ports din]
set_input_delay {*}$core_clock -min 0 [get_ports din]
set_output_delay {*}$core_clock -max 350 [get_ports dout]
set_output_delay {*}$core_clock -min 0 [get_ports dout]
set_input_delay {*}$register_clock -max 5000 [get_ports rin]
set_input_delay {*}$register_clock -min 0 [get_ports rin]
set_output_delay {*}$register_clock -max 5000 [get_ports rout]
set_output_delay {*}$register_clock -min 0 [get_ports rout]
