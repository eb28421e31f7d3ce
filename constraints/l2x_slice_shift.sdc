# l2x_slice scan shift mode

# clk_l2 as the 100 MHz shift clock
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_l2]
}

# Hold scan_en high in this mode, so that every flop shifts and every clock
# gate is open. The functional mode times the data paths.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both memory macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set core_ports [get_ports {core*}]
set axi_ports [get_ports {axi_*}]
set scan_ports [get_ports {scan_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat $core_ports [get_ports rst_n] $scan_ports]
set_load 10 $axi_ports

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_l2]

# every port, driven and sampled by the test controller
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
