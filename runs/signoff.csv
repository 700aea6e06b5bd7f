name,figure,value
tmc,bench_event_interval_cycles,450
tmc,bench_input_latency_cycles,5
tmc,bench_output_latency_cycles,472
tmc,cell_area_um2,7621.45
tmc,core_area_um2,293396
tmc,die_area_um2,295805
tmc,excepted_endpoints,18
tmc,exceptions,9
tmc,hold_slack_ns,-0.032498
tmc,max_delays_ns,0.998
tmc,period_ns,24.95
tmc,power_mw,703.188
tmc,setup_slack_ns,-0.125802
tmc,synth_cells,33038
tmc,timed_endpoints,42247
tmc,wire_length_um,1.5186e+06
tmc_slice,bench_event_interval_cycles,450
tmc_slice,bench_input_latency_cycles,5
tmc_slice,bench_output_latency_cycles,428
tmc_slice,cell_area_um2,11281
tmc_slice,core_area_um2,22536
tmc_slice,die_area_um2,22861.4
tmc_slice,excepted_endpoints,0
tmc_slice,exceptions,4
tmc_slice,hold_slack_ns,0.002252
tmc_slice,period_ns,0.998
tmc_slice,power_mw,89.201
tmc_slice,setup_slack_ns,0.010166
tmc_slice,synth_cells,65005
tmc_slice,timed_endpoints,61554
tmc_slice,wire_length_um,559315
