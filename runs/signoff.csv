name,figure,value
tde_slice,bench_cycles,25624
tde_slice,bench_egress_bytes_per_cycle,32
tde_slice,bench_inline_latency_cycles,16
tde_slice,bench_inline_one_slice_bytes_per_cycle,15.089
tde_slice,bench_one_slice_bytes_per_cycle,8.022
tde_slice,bench_power_from_ns,6713.5
tde_slice,bench_power_to_ns,18713.5
tde_slice,bench_slow_host_bytes_per_cycle,24.016
tde_slice,cell_area_um2,11019.2
tde_slice,core_area_um2,34578.7
tde_slice,die_area_um2,35436.5
tde_slice,excepted_endpoints,160
tde_slice,exceptions,10
tde_slice,hold_slack_ns,0.01274
tde_slice,max_delays_ns,11
tde_slice,period_ns,1
tde_slice,power_mw,53.2184
tde_slice,setup_slack_ns,0.039463
tde_slice,synth_cells,47696
tde_slice,timed_endpoints,72244
tde_slice,wire_length_um,569184
tde_top,bench_cycles,25624
tde_top,bench_egress_bytes_per_cycle,32
tde_top,bench_inline_latency_cycles,16
tde_top,bench_inline_one_slice_bytes_per_cycle,15.089
tde_top,bench_one_slice_bytes_per_cycle,8.022
tde_top,bench_power_from_ns,6713.5
tde_top,bench_power_to_ns,18713.5
tde_top,bench_slow_host_bytes_per_cycle,24.016
tde_top,cell_area_um2,8660.91
tde_top,core_area_um2,184295
tde_top,die_area_um2,186212
tde_top,excepted_endpoints,160
tde_top,exceptions,10
tde_top,hold_slack_ns,0.010662
tde_top,max_delays_ns,11
tde_top,period_ns,1
tde_top,power_mw,243.112
tde_top,setup_slack_ns,0.016723
tde_top,synth_cells,27872
tde_top,timed_endpoints,62832
tde_top,wire_length_um,949810
