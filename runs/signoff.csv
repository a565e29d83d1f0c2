name,figure,value
asity_pdec,attempt_cycles_over_budget,-188
asity_pdec,bench_attempt_cycles,3212
asity_pdec,bench_cycles,30261
asity_pdec,bench_parallelism,4
asity_pdec,cell_area_um2,9152.68
asity_pdec,core_area_um2,25882.4
asity_pdec,die_area_um2,27329.7
asity_pdec,excepted_endpoints,510
asity_pdec,exceptions,24
asity_pdec,hold_slack_ns,0.014856
asity_pdec,max_delays_ns,11.111
asity_pdec,period_ns,1.111
asity_pdec,power_mw,35.1984
asity_pdec,setup_slack_ns,0.080577
asity_pdec,synth_cells,51783
asity_pdec,timed_endpoints,73174
asity_pdec,wire_length_um,705644
asity_pdec_1g,attempt_cycles_over_budget,-188
asity_pdec_1g,bench_attempt_cycles,3212
asity_pdec_1g,bench_cycles,30261
asity_pdec_1g,bench_parallelism,4
asity_pdec_1g,cell_area_um2,9218.28
asity_pdec_1g,core_area_um2,25882.4
asity_pdec_1g,die_area_um2,27329.7
asity_pdec_1g,excepted_endpoints,510
asity_pdec_1g,exceptions,24
asity_pdec_1g,hold_slack_ns,0.009808
asity_pdec_1g,max_delays_ns,11
asity_pdec_1g,period_ns,1
asity_pdec_1g,power_mw,39.2392
asity_pdec_1g,setup_slack_ns,0.030544
asity_pdec_1g,synth_cells,51783
asity_pdec_1g,timed_endpoints,73174
asity_pdec_1g,wire_length_um,710977
asity_pdec_compact,attempt_cycles_over_budget,-188
asity_pdec_compact,bench_attempt_cycles,3212
asity_pdec_compact,bench_cycles,30261
asity_pdec_compact,bench_parallelism,4
asity_pdec_compact,cell_area_um2,9146
asity_pdec_compact,core_area_um2,22555.5
asity_pdec_compact,die_area_um2,23227.6
asity_pdec_compact,excepted_endpoints,510
asity_pdec_compact,exceptions,24
asity_pdec_compact,hold_slack_ns,0.016841
asity_pdec_compact,logic_power_mw,10.4343
asity_pdec_compact,max_delays_ns,11.111
asity_pdec_compact,period_ns,1.111
asity_pdec_compact,power_mw,34.2594
asity_pdec_compact,setup_slack_ns,0.026016
asity_pdec_compact,synth_cells,51783
asity_pdec_compact,timed_endpoints,73174
asity_pdec_compact,wire_length_um,656622
asity_pdec_eco,attempt_cycles_over_budget,-188
asity_pdec_eco,bench_attempt_cycles,3212
asity_pdec_eco,bench_cycles,30261
asity_pdec_eco,bench_parallelism,4
asity_pdec_eco,cell_area_um2,9218.28
asity_pdec_eco,core_area_um2,25882.4
asity_pdec_eco,die_area_um2,27329.7
asity_pdec_eco,excepted_endpoints,510
asity_pdec_eco,exceptions,24
asity_pdec_eco,hold_slack_ns,0.009808
asity_pdec_eco,max_delays_ns,11.111
asity_pdec_eco,period_ns,1.111
asity_pdec_eco,power_mw,35.2343
asity_pdec_eco,setup_slack_ns,0.079486
asity_pdec_eco,synth_cells,51783
asity_pdec_eco,timed_endpoints,73174
asity_pdec_eco,wire_length_um,710977
retry_short,attempt_cycles_over_budget,-188
retry_short,bench_attempt_cycles,3212
retry_short,bench_cycles,30261
retry_short,bench_parallelism,4
retry_short,cell_area_um2,9056.59
retry_short,core_area_um2,22555.5
retry_short,die_area_um2,23227.6
retry_short,excepted_endpoints,516
retry_short,exceptions,24
retry_short,hold_slack_ns,0.016895
retry_short,logic_power_mw,10.1786
retry_short,max_delays_ns,11.111
retry_short,period_ns,1.111
retry_short,power_mw,33.9893
retry_short,setup_slack_ns,0.020661
retry_short,synth_cells,51047
retry_short,timed_endpoints,73078
retry_short,wire_length_um,635720
