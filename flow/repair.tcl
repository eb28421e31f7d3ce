# l2x_slice timing repair at placement

source flow/setup.tcl
open_stage 3_4_dpl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# slew, capacitance, fanout and tie cells
repair_design
repair_tie_fanout -separation 5 $tie_lo_cell/L
repair_tie_fanout -separation 5 $tie_hi_cell/H
detailed_placement
estimate_parasitics -placement

# setup at both corners; hold waits for the clock tree
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_worst_slack -max
report_tns
report_design_area
save_stage 3_5_repair
