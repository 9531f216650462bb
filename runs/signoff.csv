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
