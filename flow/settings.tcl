# l2x_slice flow settings

# constraints used by the flow
set flow_sdc constraints/l2x_slice_func.sdc

# routing layers; M8 and M9 belong to the top
set signal_layers M2-M7
set clock_layers M4-M7
set min_signal_layer M2
set max_signal_layer M7

# macro keep-outs (um)
set macro_halo 1.08

# cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_lo_cell TIELOx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set clock_gate_masters ICG*
set scan_chains 16

# placement
set place_density 0.55
set utilization_target 43.0

# cells the repair steps must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
