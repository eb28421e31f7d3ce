# l2x_slice stage setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir build/l2x_slice
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
set_thread_count $::env(NUM_CORES)

source flow/settings.tcl

# slow and fast corners, LVT and SLVT
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# open the previous stage
proc open_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    set_placement_padding -global -left $::dpl_padding -right $::dpl_padding
    set_placement_padding -masters $::crossbar_masters -left $::crossbar_padding -right $::crossbar_padding
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl

    # Leave scan_en free in the flow, so that its tree is buffered and the
    # shift paths are repaired too. Sign-off holds it in each mode.
    unset_case_analysis [get_ports scan_en]

    # Time scan_en for hold only. It switches only in the shift mode, whose
    # 10 ns period leaves its tree 7 ns after the port budget.
    set_false_path -setup -from [get_ports scan_en]
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}
