name,figure,value
hju_bank,bench_cycles,6249
hju_bank,bench_latency_cycles,11
hju_bank,bench_probe_rows_per_kcycle,3911
hju_bank,cell_area_um2,4232.37
hju_bank,core_area_um2,17069.1
hju_bank,die_area_um2,17641.8
hju_bank,excepted_endpoints,556
hju_bank,exceptions,12
hju_bank,hold_slack_ns,0.006067
hju_bank,max_delays_ns,1
hju_bank,period_ns,1
hju_bank,power_mw,35.7021
hju_bank,setup_slack_ns,0.005044
hju_bank,synth_cells,23255
hju_bank,timed_endpoints,24484
hju_bank,wire_length_um,204699
hju_bank.rehearsal,bench_cycles,6249
hju_bank.rehearsal,bench_latency_cycles,11
hju_bank.rehearsal,bench_probe_rows_per_kcycle,3911
hju_bank.rehearsal,cell_area_um2,4232.37
hju_bank.rehearsal,core_area_um2,17069.1
hju_bank.rehearsal,die_area_um2,17641.8
hju_bank.rehearsal,excepted_endpoints,556
hju_bank.rehearsal,exceptions,12
hju_bank.rehearsal,hold_slack_ns,0.006067
hju_bank.rehearsal,max_delays_ns,1
hju_bank.rehearsal,period_ns,1
hju_bank.rehearsal,power_mw,35.7021
hju_bank.rehearsal,setup_slack_ns,0.005044
hju_bank.rehearsal,synth_cells,23255
hju_bank.rehearsal,timed_endpoints,24484
hju_bank.rehearsal,wire_length_um,204733
hju_top,bench_cycles,6249
hju_top,bench_latency_cycles,11
hju_top,bench_probe_rows_per_kcycle,3911
hju_top,cell_area_um2,10197.1
hju_top,core_area_um2,196674
hju_top,die_area_um2,198619
hju_top,excepted_endpoints,438
hju_top,exceptions,15
hju_top,hold_slack_ns,0.005941
hju_top,max_delays_ns,9
hju_top,period_ns,1
hju_top,power_mw,322.616
hju_top,setup_slack_ns,0.005207
hju_top,synth_cells,49731
hju_top,timed_endpoints,56540
hju_top,wire_length_um,956062
