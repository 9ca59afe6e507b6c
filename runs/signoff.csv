name,figure,value
spc_slice,bench_cycles,5646
spc_slice,bench_latency_cycles,16
spc_slice,bench_saturated_from_ns,35441
spc_slice,bench_saturated_to_ns,60990
spc_slice,bench_stub_rate_pct,99
spc_slice,cell_area_um2,178638
spc_slice,core_area_um2,344170
spc_slice,die_area_um2,357993
spc_slice,excepted_endpoints,0
spc_slice,exceptions,3
spc_slice,hold_slack_ns,0.090246
spc_slice,period_ns,12.475
spc_slice,power_mw,17.6075
spc_slice,setup_slack_ns,0.350651
spc_slice,synth_cells,15060
spc_slice,timed_endpoints,11648
spc_slice,wire_length_um,971745
spc_top,bench_cycles,5646
spc_top,bench_latency_cycles,16
spc_top,bench_saturated_from_ns,35441
spc_top,bench_saturated_to_ns,60990
spc_top,bench_stream_full_load_pct,100
spc_top,bench_stub_rate_pct,99
spc_top,cell_area_um2,226443
spc_top,core_area_um2,5.43552e+06
spc_top,die_area_um2,5.43552e+06
spc_top,excepted_endpoints,410
spc_top,exceptions,11
spc_top,hold_slack_ns,0.05566
spc_top,max_delays_ns,12
spc_top,period_ns,12.475
spc_top,power_mw,169.316
spc_top,setup_slack_ns,0.117655
spc_top,synth_cells,8310
spc_top,timed_endpoints,13456
spc_top,wire_length_um,2.13671e+06
