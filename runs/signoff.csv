name,figure,value
tde_slice,bench_cycles,24953
tde_slice,bench_egress_bytes_per_cycle,31.997
tde_slice,bench_inline_latency_cycles,16
tde_slice,bench_inline_one_slice_bytes_per_cycle,15.089
tde_slice,bench_one_slice_bytes_per_cycle,8.022
tde_slice,bench_power_from_ns,6713.5
tde_slice,bench_power_to_ns,18713.5
tde_slice,bench_slow_host_bytes_per_cycle,24.637
tde_slice,cell_area_um2,10681.5
tde_slice,core_area_um2,34153.9
tde_slice,die_area_um2,35006.6
tde_slice,excepted_endpoints,160
tde_slice,exceptions,10
tde_slice,hold_slack_ns,0.012146
tde_slice,max_delays_ns,11
tde_slice,period_ns,1
tde_slice,power_mw,51.3335
tde_slice,setup_slack_ns,0.045345
tde_slice,synth_cells,47216
tde_slice,timed_endpoints,70958
tde_slice,wire_length_um,569488
tde_top,bench_cycles,24953
tde_top,bench_egress_bytes_per_cycle,31.997
tde_top,bench_inline_latency_cycles,16
tde_top,bench_inline_one_slice_bytes_per_cycle,15.089
tde_top,bench_one_slice_bytes_per_cycle,8.022
tde_top,bench_power_from_ns,6713.5
tde_top,bench_power_to_ns,18713.5
tde_top,bench_slow_host_bytes_per_cycle,24.637
tde_top,cell_area_um2,8135.26
tde_top,core_area_um2,181777
tde_top,die_area_um2,183681
tde_top,excepted_endpoints,160
tde_top,exceptions,10
tde_top,hold_slack_ns,0.013169
tde_top,max_delays_ns,11
tde_top,period_ns,1
tde_top,power_mw,234.106
tde_top,setup_slack_ns,0.027534
tde_top,synth_cells,27528
tde_top,timed_endpoints,61538
tde_top,wire_length_um,923902
