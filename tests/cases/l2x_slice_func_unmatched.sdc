# Functional constraints with a port that the slice does not have

source constraints/l2x_slice_func.sdc
set_input_delay -clock clk_l2 -max 470 [get_ports core4_cmd_valid]
