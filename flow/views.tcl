# Hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir build/l2x_slice
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
set views $build_dir/views
file mkdir $views
set view $::env(VIEW)
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
set_thread_count $::env(NUM_CORES)
puts "views: $view at the $corner corner from $build_dir/6_final.odb"

# Read the cells of one corner
# A session holds one corner only, since with several loaded the fast view
# gets the slow clock-to-output and hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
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

# Abstract and pin placement
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/l2x_slice.lef
    puts "views: wrote $views/l2x_slice.lef"
    write_pin_placement $views/l2x_slice_pins.tcl
    puts "views: wrote $views/l2x_slice_pins.tcl"

    # Collect every signal pin with its edge and its centre along that edge
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            error "views: pin $name has [llength $boxes] shapes, expected one"
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$die yMax]} {
            set side north
            set place [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
            set place [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
            set place [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
            set place [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } else {
            error "views: pin $name does not touch the die edge"
        }
        lappend pins [list $name $side $layer [expr {$place / $dbu}]]
    }

    # Write them edge by edge, west to east and south to north
    set file [open $views/l2x_slice_pins.txt w]
    foreach side {north east south west} {
        set count 0
        foreach pin [lsort -real -index 3 $pins] {
            if {[lindex $pin 1] eq $side} {
                puts $file [format "%s %s %s %.3f" {*}$pin]
                incr count
            }
        }
        puts "views: $count pins on the $side edge"
    }
    close $file
    puts "views: wrote $views/l2x_slice_pins.txt"
    exit
}

# Write one mode's constraints on the extracted layout
# Each port budget is written against the register whose clock arrival lies
# nearest the mean, so the final stage's parasitics are read first.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_spef $build_dir/6_final.spef
    foreach sdc $::env(VIEW_SDC) {
        read_sdc $sdc
    }
    write_sdc -no_timestamp $views/l2x_slice_$mode.sdc
    puts "views: wrote $views/l2x_slice_$mode.sdc"
    exit
}

if {$view ne "timing"} {
    error "views: unknown view $view"
}

# Read the main mode's constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc,
# so the model would carry about 25 ps that the top's own driver adds again.
set lines {}
foreach sdc $::env(VIEW_SDC) {
    set source [open $sdc]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "views: set_driving_cell continues past one line in $sdc"
            }
            continue
        }
        lappend lines $line
    }
    close $source
}
set model_sdc $build_dir/l2x_slice_model_$corner.sdc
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
puts "views: wrote $views/l2x_slice_$corner.spef"

# Write the model
# write_timing_model includes the clock source latency, so it is set to 0.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name l2x_slice_$corner -cell_name l2x_slice $views/l2x_slice_$corner.lib
puts "views: wrote $views/l2x_slice_$corner.lib"
