# l2x_slice detailed placement

source flow/setup.tcl
open_stage 3_3_gpl

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_dpl
