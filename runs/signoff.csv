name,figure,value
bank_group,bench_atomics_per_cycle,6.39
bank_group,bench_latency_cycles,9
bank_group,cell_area_um2,5092.49
bank_group,core_area_um2,10734.3
bank_group,die_area_um2,16975.4
bank_group,excepted_endpoints,0
bank_group,exceptions,2
bank_group,hold_slack_ns,0.007707
bank_group,period_ns,0.9
bank_group,power_mw,35.0303
bank_group,setup_slack_ns,0.028972
bank_group,synth_cells,33709
bank_group,timed_endpoints,25024
bank_group,wire_length_um,396726
data_share,bench_atomics_per_cycle,6.39
data_share,bench_latency_cycles,9
data_share,cell_area_um2,17193.5
data_share,core_area_um2,206581
data_share,die_area_um2,208562
data_share,excepted_endpoints,5428
data_share,exceptions,14
data_share,hold_slack_ns,0.011606
data_share,max_delays_ns,10.9
data_share,period_ns,0.9
data_share,power_mw,203.372
data_share,setup_slack_ns,0.013642
data_share,synth_cells,55703
data_share,timed_endpoints,93088
data_share,wire_length_um,2.60034e+06
