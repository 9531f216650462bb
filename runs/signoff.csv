name,figure,value
oberalp_tx,bench_coded_gbps,318.78
oberalp_tx,bench_first_symbol_cycles,14
oberalp_tx,bench_first_symbol_worst_cycles,29
oberalp_tx,cell_area_um2,19584.1
oberalp_tx,core_area_um2,44360.6
oberalp_tx,die_area_um2,46200.4
oberalp_tx,excepted_endpoints,4137
oberalp_tx,exceptions,20
oberalp_tx,hold_slack_ns,0.014339
oberalp_tx,max_delays_ns,13.9556
oberalp_tx,period_ns,0.8888
oberalp_tx,power_mw,245.199
oberalp_tx,setup_slack_ns,0.036382
oberalp_tx,synth_cells,113419
oberalp_tx,timed_endpoints,94683
oberalp_tx,wire_length_um,1.10843e+06
oberalp_tx_compact,bench_coded_gbps,318.78
oberalp_tx_compact,bench_first_symbol_cycles,14
oberalp_tx_compact,bench_first_symbol_worst_cycles,29
oberalp_tx_compact,cell_area_um2,19477
oberalp_tx_compact,core_area_um2,35893.5
oberalp_tx_compact,die_area_um2,37550.4
oberalp_tx_compact,excepted_endpoints,4137
oberalp_tx_compact,exceptions,20
oberalp_tx_compact,hold_slack_ns,0.011668
oberalp_tx_compact,max_delays_ns,13.9556
oberalp_tx_compact,period_ns,0.8888
oberalp_tx_compact,power_mw,245.26
oberalp_tx_compact,setup_slack_ns,0.038659
oberalp_tx_compact,synth_cells,113419
oberalp_tx_compact,timed_endpoints,94683
oberalp_tx_compact,wire_length_um,1.07511e+06
oberalp_tx_compact_restart,bench_coded_gbps,318.78
oberalp_tx_compact_restart,bench_first_symbol_cycles,14
oberalp_tx_compact_restart,bench_first_symbol_worst_cycles,29
oberalp_tx_compact_restart,bench_restart_first_word_cycles,17
oberalp_tx_compact_restart,cell_area_um2,19477
oberalp_tx_compact_restart,core_area_um2,35893.5
oberalp_tx_compact_restart,die_area_um2,37550.4
oberalp_tx_compact_restart,excepted_endpoints,4173
oberalp_tx_compact_restart,exceptions,20
oberalp_tx_compact_restart,hold_slack_ns,0.011635
oberalp_tx_compact_restart,max_delays_ns,13.9556
oberalp_tx_compact_restart,period_ns,0.8888
oberalp_tx_compact_restart,power_mw,245.268
oberalp_tx_compact_restart,setup_slack_ns,0.039054
oberalp_tx_compact_restart,synth_cells,113532
oberalp_tx_compact_restart,timed_endpoints,94695
oberalp_tx_compact_restart,wire_length_um,1.07715e+06
oberalp_tx_restart,bench_coded_gbps,318.78
oberalp_tx_restart,bench_first_symbol_cycles,14
oberalp_tx_restart,bench_first_symbol_worst_cycles,29
oberalp_tx_restart,bench_restart_first_word_cycles,17
oberalp_tx_restart,cell_area_um2,19584.1
oberalp_tx_restart,core_area_um2,44360.6
oberalp_tx_restart,die_area_um2,46200.4
oberalp_tx_restart,excepted_endpoints,4175
oberalp_tx_restart,exceptions,20
oberalp_tx_restart,hold_slack_ns,0.014119
oberalp_tx_restart,max_delays_ns,13.9556
oberalp_tx_restart,period_ns,0.8888
oberalp_tx_restart,power_mw,245.204
oberalp_tx_restart,setup_slack_ns,0.036557
oberalp_tx_restart,synth_cells,113532
oberalp_tx_restart,timed_endpoints,94696
oberalp_tx_restart,wire_length_um,1.11067e+06
