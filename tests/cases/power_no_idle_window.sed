# Planted fault: the run's log loses the end of its idle window
/^FIGURE idle_end_ns /d
