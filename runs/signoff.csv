name,figure,value
oberalp_tx,bench_coded_gbps,318.78
oberalp_tx,bench_first_symbol_cycles,14
oberalp_tx,bench_first_symbol_worst_cycles,29
oberalp_tx,cell_area_um2,19832.8
oberalp_tx,core_area_um2,44360.6
oberalp_tx,die_area_um2,46200.4
oberalp_tx,excepted_endpoints,4109
oberalp_tx,exceptions,20
oberalp_tx,hold_slack_ns,0.011634
oberalp_tx,max_delays_ns,13.9556
oberalp_tx,period_ns,0.8888
oberalp_tx,power_mw,248.156
oberalp_tx,setup_slack_ns,0.028222
oberalp_tx,synth_cells,108872
oberalp_tx,timed_endpoints,94528
oberalp_tx,wire_length_um,1.16221e+06
oberalp_tx_restart,bench_coded_gbps,318.78
oberalp_tx_restart,bench_first_symbol_cycles,14
oberalp_tx_restart,bench_first_symbol_worst_cycles,29
oberalp_tx_restart,bench_restart_first_word_cycles,17
oberalp_tx_restart,cell_area_um2,19837.8
oberalp_tx_restart,core_area_um2,44360.6
oberalp_tx_restart,die_area_um2,46200.4
oberalp_tx_restart,eco_cells,73
oberalp_tx_restart,excepted_endpoints,4113
oberalp_tx_restart,exceptions,20
oberalp_tx_restart,hold_slack_ns,0.01163
oberalp_tx_restart,max_delays_ns,13.9556
oberalp_tx_restart,period_ns,0.8888
oberalp_tx_restart,power_mw,248.159
oberalp_tx_restart,setup_slack_ns,0.028217
oberalp_tx_restart,synth_cells,108747
oberalp_tx_restart,timed_endpoints,94530
oberalp_tx_restart,wire_length_um,1.16403e+06
