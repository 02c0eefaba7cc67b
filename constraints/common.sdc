# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# slew limits, from the span in which the cell tables are densely characterized
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# register handshake crossings
# reg_clk reaches clk only at sync_bit (request toggle, register reset copy) and at words that the synchronized toggle qualifies,
# which the core reads two or more clk edges after the first synchronizer stage, so the functional core period bounds the skew in both modes
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks clk]
# the clocks have no phase relation, so hold from reg_clk to clk is not checked and the bound above stays
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# clk reaches reg_clk only at sync_bit (acknowledge toggle, core reset copy) and at words that the synchronized toggle qualifies,
# which reg_clk reads two or more of its edges after the first synchronizer stage, so the functional core period bounds the skew in both modes
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks have no phase relation, so hold from clk to reg_clk is not checked and the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# each raw reset counts from an edge of its own clock only so that every path from it is timed, and the bound below takes the place of a budget
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# rst_n and reg_rst_n assert without a clock and are released through reset_sync, so they keep a bound of the functional core period
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n reg_rst_n}]
# the raw resets change without regard to either clock, so a hold check on them means nothing
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
