# Planted fault: the idle window is replaced by the workload window
/^FIGURE idle_/d
/^FIGURE workload_start_ns /{p;s/workload_start_ns/idle_start_ns/}
/^FIGURE workload_end_ns /{p;s/workload_end_ns/idle_end_ns/}
