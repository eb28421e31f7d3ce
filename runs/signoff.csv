name,figure,value
l2x_slice,bench_core_accepts_per_cycle,3.91
l2x_slice,bench_idle_end_ns,2982.92
l2x_slice,bench_idle_start_ns,2512.52
l2x_slice,bench_unloaded_read_latency_cycles,5
l2x_slice,bench_workload_end_ns,1918.64
l2x_slice,bench_workload_start_ns,742.644
l2x_slice,cell_area_um2,8526.79
l2x_slice,core_area_um2,29262.1
l2x_slice,die_area_um2,30051.7
l2x_slice,die_aspect,2
l2x_slice,excepted_endpoints,0
l2x_slice,exceptions,2
l2x_slice,hold_slack_ns,0.001256
l2x_slice,period_ns,1.176
l2x_slice,power_mw,89.1705
l2x_slice,setup_slack_ns,0.015269
l2x_slice,synth_cells,45557
l2x_slice,timed_endpoints,43342
l2x_slice,wire_length_um,901328
