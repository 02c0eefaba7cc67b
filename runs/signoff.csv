name,figure,value
rtx_port,bench_replay_cycles,10
rtx_port,bench_rx_gbps,298
rtx_port,bench_tx_gbps,297.9
rtx_port,cell_area_um2,11043.8
rtx_port,core_area_um2,30600.5
rtx_port,die_area_um2,32529.7
rtx_port,excepted_endpoints,52246
rtx_port,exceptions,11
rtx_port,hold_slack_ns,0.004751
rtx_port,max_delays_ns,10.833
rtx_port,period_ns,0.833
rtx_port,power_mw,107.362
rtx_port,setup_slack_ns,0.018242
rtx_port,standard_cell_power_mw,32.4959
rtx_port,synth_cells,49924
rtx_port,timed_endpoints,88262
rtx_port,wire_length_um,544394
