name,figure,value
bank_group,bench_atomics_per_cycle,6.38
bank_group,bench_unloaded_latency_cycles,8
bank_group,cell_area_um2,5088.78
bank_group,core_area_um2,10734.3
bank_group,die_area_um2,16975.4
bank_group,excepted_endpoints,0
bank_group,exceptions,2
bank_group,hold_slack_ns,0.008186
bank_group,period_ns,0.9
bank_group,power_mw,34.8693
bank_group,setup_slack_ns,0.019299
bank_group,synth_cells,33581
bank_group,timed_endpoints,25024
bank_group,wire_length_um,389484
