# l2x_slice macro placement

source flow/setup.tcl
source flow/floorplan_inputs.tcl
open_stage 2_1_floorplan

# find the macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks [macros_of fakeram_256x128]
set queues [macros_of fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $queues] != 4} {
    error "expected 8 banks and 4 queue macros, found [llength $banks] and [llength $queues]"
}

# place banks 0 to 7 and queues 0 to 3 in their slots
foreach name [concat $banks $queues] slot [concat $bank_slots $queue_slots] {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "%-40s %9.3f %9.3f %s" $name $x $y $orientation]
}

# keep rows and cells clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macros
