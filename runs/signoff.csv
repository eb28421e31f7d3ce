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
l2x_slice_mc,bench_core_accepts_per_cycle,3.91
l2x_slice_mc,bench_idle_end_ns,3158.15
l2x_slice_mc,bench_idle_start_ns,2687.75
l2x_slice_mc,bench_shared_weight_reads_saved,384
l2x_slice_mc,bench_sram_reads_saved,1
l2x_slice_mc,bench_unloaded_read_latency_cycles,5
l2x_slice_mc,bench_workload_end_ns,1918.64
l2x_slice_mc,bench_workload_start_ns,742.644
l2x_slice_mc,cell_area_um2,8506.58
l2x_slice_mc,core_area_um2,29262.1
l2x_slice_mc,die_area_um2,30051.7
l2x_slice_mc,die_aspect,2
l2x_slice_mc,excepted_endpoints,0
l2x_slice_mc,exceptions,2
l2x_slice_mc,hold_slack_ns,0.001356
l2x_slice_mc,period_ns,1.176
l2x_slice_mc,power_mw,88.9146
l2x_slice_mc,setup_slack_ns,0.005375
l2x_slice_mc,synth_cells,43689
l2x_slice_mc,timed_endpoints,43282
l2x_slice_mc,wire_length_um,894135
