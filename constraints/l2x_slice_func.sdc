# l2x_slice functional mode

# clk_l2 at 850 MHz
create_clock -name clk_l2 -period 1176 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_l2]
}

# Hold scan_en low in this mode, so that only the functional paths and the
# clock gates' enables are timed. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both memory macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set core_inputs [get_ports {core*_cmd_valid core*_cmd_data[*] core*_wr_valid core*_wr_data[*] core*_wr_mask[*]}]
set core_outputs [get_ports {core*_cmd_ready core*_wr_ready core*_rd_valid core*_rd_data[*] core*_rd_tag[*] core*_busy}]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat $core_inputs $core_outputs [get_ports rst_n] $scan_inputs $scan_outputs]
set_load 10 [concat $axi_inputs $axi_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_l2]

# core ports
set_input_delay {*}$outside -max 470 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# reset
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# AXI4 slave
set_input_delay {*}$outside -max 590 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 590 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan ports
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
