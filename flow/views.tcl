# Hand-off views

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir build/l2x_slice
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
set views $build_dir/views
file mkdir $views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# Read the cells of one corner
# A session holds one corner only, since with several loaded the fast view
# gets the slow clock-to-output and hides hold misses at the top.
set process [dict get {slow SS fast FF none SS} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# Abstract, constraints and pin order
if {$corner eq "none"} {
    read_sdc $flow_sdc
    write_abstract_lef -bloat_occupied_layers $views/l2x_slice.lef
    write_sdc -no_timestamp $views/l2x_slice.sdc

    write_pin_placement $views/l2x_slice_pins.tcl
    exit
}

# Read the constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc,
# so the model would carry about 25 ps that the top's own driver adds again.
set source [open $flow_sdc]
set text [read $source]
close $source
set lines {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
    }
}
set model_sdc $views/l2x_slice_model.sdc
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $model_sdc

# Extract the parasitics
# The kit has one set of extraction rules, so each corner writes the same
# values under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/l2x_slice_$corner.spef
read_spef $views/l2x_slice_$corner.spef

# Write the model
# write_timing_model includes the clock source latency, so it is set to 0.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l2x_slice_$corner -cell_name l2x_slice $views/l2x_slice_$corner.lib
puts "views: wrote $views/l2x_slice_$corner.lib"
