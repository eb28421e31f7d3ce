# l2x_slice pin placement

source flow/setup.tcl
source flow/floorplan_inputs.tcl
open_stage 2_2_macros

# port names in bus order
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc core_pins {core} {
    set names {}
    foreach signal {cmd_valid cmd_ready cmd_data* wr_valid wr_ready wr_data* wr_mask*
                    rd_valid rd_data* rd_tag* busy} {
        set names [concat $names [port_names core${core}_$signal]]
    }
    return $names
}

# A given pin order (the final revision's) replaces the constraints below.
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    puts "pins from $::env(PIN_ORDER)"
    source $::env(PIN_ORDER)
} else {
    set middle [expr {$die_width / 2}]

    # cores 0 and 1 north, cores 2 and 3 south, west and east halves
    set_io_pin_constraint -group -order -pin_names [core_pins 0] -region top:0-$middle
    set_io_pin_constraint -group -order -pin_names [core_pins 1] -region top:$middle-$die_width
    set_io_pin_constraint -group -order -pin_names [core_pins 2] -region bottom:0-$middle
    set_io_pin_constraint -group -order -pin_names [core_pins 3] -region bottom:$middle-$die_width

    # AXI4 west, between the queue macros
    set axi_y0 [expr {[lindex $queue_slots 3 1] + $queue_height + $macro_halo}]
    set axi_y1 [expr {[lindex $queue_slots 1 1] - $macro_halo}]
    set axi_pins [concat [port_names axi_aw*] [port_names axi_w*] [port_names axi_b*] \
                         [port_names axi_ar*] [port_names axi_r*]]
    set_io_pin_constraint -group -order -pin_names $axi_pins -region left:$axi_y0-$axi_y1

    # clock, reset and scan east, at the spine
    set east_pins [concat [lreverse [port_names scan_in*]] rst_n clk_l2 scan_en [port_names scan_out*]]
    set_io_pin_constraint -group -order -pin_names $east_pins -region right:$spine_y0-$spine_y1

    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# Write the pin order out for the final revision.
write_pin_placement $build_dir/l2x_slice.pins.tcl
puts "pin order written to $build_dir/l2x_slice.pins.tcl"
save_stage 2_3_pins
