# Clock tree

source flow/setup.tcl
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
open_stage 3_5_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform's clock wire estimate is M3-like (51 ohm/um); the trunk runs on M5
set_wire_rc -clock -layer M5

proc report_slack {stage} {
    foreach {check min_max} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
        puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $stage $check $wns $tns]
    }
}

# Report the slack as placed
estimate_parasitics -placement
report_slack placed

# Detach the memory clock pins
# The tree builder would put the banks and queues on a macro tree of their
# own, clocked well before the registers around them. They are taken off
# the clock here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "detached [llength $macro_clocks] memory clock pins"

# Build the tree
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# Hang each memory clock pin on the register tree
# Each memory clock pin gets a buffer of its own beside the pin, fed from
# the buffered net of its own clock (behind the same gate, if any) that
# brings it closest to 60 ps ahead of the registers driving the memory's
# inputs. Both macros need 50 ps of hold on every input, so the early clock
# covers it in place of about five delay buffers on each of some 1,300
# inputs in the narrow channels, and the memories' read paths, the longer
# ones, gain the same 60 ps. The buffer keeps the pin's 25 fF off the tree.
set memory_lead 60.0
set ps_per_um 0.2
set buffer_delay 45.0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Collect the nets of a clock below a net, through buffers only
proc clock_subtree {net_name} {
    set nets [list [get_nets $net_name]]
    set subtree {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend subtree $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell liberty_cell]
            if {$master eq "NULL" || ![$master is_buffer] || [string match memory_clock_buffer_* [get_full_name $cell]]} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $subtree
}

# Return the arrival and place (um) of a net's driver
proc net_driver {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set arrival [get_property $driver arrival_max_rise]
    } else {
        lassign [[[sta::sta_to_db_net $net] get1stBTerm] getFirstPinLocation] found x y
        set arrival 0.0
    }
    return [list $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Feed a memory clock buffer from the tree net closest to a target arrival
proc feed_buffer {buffer candidates target} {
    global ps_per_um buffer_delay
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$buffer getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign [net_driver $candidate] arrival driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set cost [expr {abs($arrival + $ps_per_um * $distance + $buffer_delay - $target)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [sta::sta_to_db_net $best]
    return [sta::sta_to_db_net $best]
}

set hung {}
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set name [[$iterm getInst] getName]
    set pin_name $name/[[$iterm getMTerm] getName]

    # Average the clock arrival of the registers that drive the memory
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set total 0.0
    set count 0
    foreach register [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        if {$register eq "NULL"} {
            continue
        }
        set master [[ord::get_db] findMaster [get_property $register ref_name]]
        if {$master eq "NULL" || [$master getType] eq "BLOCK"} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e6} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no registers drive $name"
    }
    set target [expr {$total / $count - $memory_lead}]

    # Place a buffer just outside the macro edge at the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    set width [$buffer_master getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $width - 2 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block memory_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr index

    set candidates [clock_subtree $net_name]
    set source [feed_buffer $buffer $candidates $target]
    lappend hung [list $pin_name $buffer $candidates $target $target $source 1e9]
}

# Correct the picks by the error that timing shows, keeping the best
foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set corrections {}
    foreach entry $hung {
        lassign $entry pin_name buffer candidates target aim best best_error
        set error [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $target}]
        set input [$buffer findITerm A]
        if {abs($error) < abs($best_error)} {
            set best [$input getNet]
            set best_error $error
        }
        if {abs($best_error) > 10.0 && $round < 4} {
            set aim [expr {$aim - $error}]
            feed_buffer $buffer $candidates $aim
        } else {
            $input disconnect
            $input connect $best
        }
        lappend corrections [list $pin_name $buffer $candidates $target $aim $best $best_error]
    }
    set hung $corrections
}
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry pin_name buffer candidates target
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set source [[[$buffer findITerm A] getNet] getName]
    puts [format "memory clock: %s at %.1f ps from %s, target %.1f ps" $pin_name $arrival $source $target]
}
detailed_placement

# Time with the built tree
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_latency -clocks clk_l2
report_slack tree

# Repair setup and hold at both corners
# The hold margin covers the few picoseconds by which hold reads worse
# in the top's flat timing than in the block alone.
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose

# Legalize the buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack cts
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
report_design_area

save_stage 4_cts
