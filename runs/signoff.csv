name,figure,value
spc_slice,bench_cycles,5646
spc_slice,bench_latency_cycles,16
spc_slice,bench_saturated_from_ns,35441
spc_slice,bench_saturated_to_ns,60990
spc_slice,bench_stub_rate_pct,98
spc_slice,cell_area_um2,170365
spc_slice,core_area_um2,328065
spc_slice,die_area_um2,341568
spc_slice,excepted_endpoints,0
spc_slice,exceptions,4
spc_slice,hold_slack_ns,0.093601
spc_slice,period_ns,12.475
spc_slice,power_mw,16.3868
spc_slice,setup_slack_ns,0.823792
spc_slice,synth_cells,14938
spc_slice,timed_endpoints,9432
spc_slice,wire_length_um,928144
spc_top,bench_cycles,5646
spc_top,bench_latency_cycles,16
spc_top,bench_saturated_from_ns,35441
spc_top,bench_saturated_to_ns,60990
spc_top,bench_stub_rate_pct,98
spc_top,cell_area_um2,196737
spc_top,core_area_um2,5.37948e+06
spc_top,die_area_um2,5.37948e+06
spc_top,excepted_endpoints,410
spc_top,exceptions,12
spc_top,hold_slack_ns,0.079384
spc_top,max_delays_ns,12
spc_top,period_ns,12.475
spc_top,power_mw,163.115
spc_top,setup_slack_ns,0.091819
spc_top,synth_cells,7852
spc_top,timed_endpoints,11036
spc_top,wire_length_um,2.13935e+06
