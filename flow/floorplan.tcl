# l2x_slice floorplan

source flow/setup.tcl
source flow/floorplan_inputs.tcl

# technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# netlist
read_verilog $build_dir/1_synth.v
link_design l2x_slice
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# outline and rows
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts "die $die_width x $die_height um, core $core_width x $core_height um"
save_stage 2_1_floorplan
