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

# Read the constraints again once the tree is built, with scan_en free as
# open_stage leaves it
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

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

# Size up the inferred clock gates
# Synthesis maps the fine gates to ICGx1, which takes about 60 ps at SS to
# drive the root buffer of its subtree. ICGx2 takes about 35, and its SLVT
# flavour matches the tree's buffers.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock gates sized up: $resized"

# Build the tree
# Hold at the input registers loses 10 % of the clock latency to OCV, so
# the tree is built for speed. A buffer every 40 um of branch took the
# leaves' median at SS from 451 to 433 ps in run cts-03, and SLVT buffers
# and gates from 432 to 380 ps.
repair_clock_inverters
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf $clock_root_buffer \
    -sink_clustering_enable -distance_between_buffers 40 -repair_clock_nets

# Rename the tree builder's wire repeaters
# The long-wire repair inside clock_tree_synthesis (-repair_clock_nets)
# names its repeaters wire<N>, as data repeaters are named, and one such
# BUFx16f on the register tree's trunk read as a repair buffer on the clock
# in both revisions. They are given the tree's prefix, so that a register's
# clock path holds only cells named as the tree's and the clock report can
# fail on any other.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $names_before $name] || ![string match wire* $name]} {
        continue
    }
    $inst rename clkbuf_repeat_[string range $name 4 end]
    incr renamed
}
puts "tree: $renamed long-wire repeaters renamed clkbuf_repeat_*"

# Split clock nets that reach far loads
# Below 200 sinks the tree builder clusters nothing and cuts a gated net's
# sink box into equal regions, so a region with a few outlying registers
# gets one leaf buffer and a wire of up to 130 um (138.6 ps of clock slew
# at SS in run cts-03's base). Above it, the register tree's 24 clusters
# got one level, and clkbuf_1_0_0_clk_l2_regs drove 14 leaf buffers over
# 188 um of wire: on route-08 at SS its far end,
# clkbuf_leaf_11_clk_l2_regs/A, arrived 102 ps after the driver with
# 304 ps of slew, and that leaf took the spine's reset register another
# 78 um away. Every net with registers or more than
# four loads, and a load further than clock_reach from its driver, has its
# loads bisected at the widest gap until each group spans at most
# clock_span. Each group away from the driver gets a copy of the driver
# halfway to it, fed from the driver's input, so that the wire is shared
# between the two levels.
set clock_reach 45.0
set clock_span 45.0

# Return groups of {iterm x y} whose box half-perimeter is within span
proc group_loads {loads span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [group_loads [lrange $sorted 0 [expr {$cut - 1}]] $span] \
        [group_loads [lrange $sorted $cut end] $span]]
}

# Split one clock net by place and return the copies added and drivers moved
# A copy goes the given fraction of the way from the driver to its group.
proc split_net {net reach span fraction} {
    global split_index
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$driver eq "" || [llength $loads] == 0} {
        return {0 0}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        return {0 0}
    }
    lassign [$driver getAvgXY] found x y
    set driver_x [expr {double($x) / $dbu}]
    set driver_y [expr {double($y) / $dbu}]
    set furthest 0.0
    foreach load $loads {
        set furthest [expr {max($furthest, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
    }
    if {$furthest <= $reach} {
        return {0 0}
    }

    # Place each group at its load nearest the group's mean, since the mean
    # can fall on a macro
    set groups [group_loads $loads $span]
    set places {}
    set nearest 0
    set nearest_distance 1e9
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set mean_x [expr {$sum_x / [llength $group]}]
        set mean_y [expr {$sum_y / [llength $group]}]
        set place ""
        set closest 1e9
        foreach load $group {
            set distance [expr {abs([lindex $load 1] - $mean_x) + abs([lindex $load 2] - $mean_y)}]
            if {$distance < $closest} {
                set closest $distance
                set place [lrange $load 1 2]
            }
        }
        set distance [expr {abs([lindex $place 0] - $driver_x) + abs([lindex $place 1] - $driver_y)}]
        if {$distance < $nearest_distance} {
            set nearest [llength $places]
            set nearest_distance $distance
        }
        lappend places $place
    }

    # Move the driver to its own group when even that lies far away
    set moved 0
    if {$nearest_distance > $span / 2} {
        set place [lindex $places $nearest]
        $inst setLocation [expr {round([lindex $place 0] * $dbu) - [$master getWidth] / 2}] \
            [expr {round([lindex $place 1] * $dbu) - [$master getHeight] / 2}]
        set moved 1
    }

    # Give every other group a copy of the driver
    set parent [[$inst findITerm A] getNet]
    set added 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            continue
        }
        set place [lindex $places $index]
        set place [list [expr {$driver_x + $fraction * ([lindex $place 0] - $driver_x)}] \
            [expr {$driver_y + $fraction * ([lindex $place 1] - $driver_y)}]]
        set buffer [odb::dbInst_create $block $master clkbuf_split_$split_index]
        set output [odb::dbNet_create $block clknet_split_$split_index]
        incr split_index
        $output setSigType CLOCK
        $buffer setLocation [expr {round([lindex $place 0] * $dbu) - [$master getWidth] / 2}] \
            [expr {round([lindex $place 1] * $dbu) - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $output
        foreach load [lindex $groups $index] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr added
    }
    return [list $added $moved]
}

set block [ord::get_db_block]
set split_index 0
foreach round {1 2} {
    set added 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set registers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    incr registers
                }
            }
        }
        if {$registers > 0 || $loads > 4} {
            lassign [split_net $net $clock_reach $clock_span 0.5] net_added net_moved
            incr added $net_added
            incr moved $net_moved
        }
    }
    puts [format "leaf split: round %d, %d driver copies added, %d drivers moved" $round $added $moved]
    if {$added == 0 && $moved == 0} {
        break
    }
}
detailed_placement
read_constraints

# Balance the register tree by leaf
# The tree builder balances the gated branches against the free ones by
# its own delay model, and its leaves came out spread over about 95 ps at
# SS. Each leaf net's registers are timed here, delay buffers above a late
# subtree are taken out where every leaf below stays inside the window,
# and early leaves get a delay buffer in front of their driver.
set balance_window 50.0
set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Return a dict of leaf net name to the mean late arrival of its registers
proc leaf_arrivals {} {
    set sums [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
            continue
        }
        set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $sums $net]} {
            lassign [dict get $sums $net] total count
            dict set sums $net [list [expr {$total + $arrival}] [expr {$count + 1}]]
        } else {
            dict set sums $net [list $arrival 1]
        }
    }
    set means [dict create]
    dict for {net entry} $sums {
        lassign $entry total count
        dict set means $net [list [expr {$total / $count}] $count]
    }
    return $means
}

# Return the leaf nets below a clock net, through buffers and gates
proc leaves_below {net means} {
    set nets [list $net]
    set leaves {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {[dict exists $means [$current getName]]} {
            lappend leaves [$current getName]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $leaves
}

# Tell whether a tree builder's delay buffer drives a net from above
proc behind_delay {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match delaybuf_* [$driver getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Spread of the leaf means
proc leaf_spread {means} {
    set values {}
    dict for {net entry} $means {
        lappend values [lindex $entry 0]
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

estimate_parasitics -placement
set means [leaf_arrivals]
lassign [leaf_spread $means] low median high
puts [format "leaf balance: %d leaf nets, means %.1f to %.1f ps, median %.1f ps" [dict size $means] $low $high $median]

# Take out delay buffers above late subtrees
# The latest leaf without a delay buffer above it sets the window's top.
set top -1e9
dict for {net entry} $means {
    if {![behind_delay [$block findNet $net]]} {
        set top [expr {max($top, [lindex $entry 0])}]
    }
}
set bottom [expr {$top - $balance_window}]
puts [format "leaf balance: window %.1f to %.1f ps" $bottom $top]
foreach round {1 2 3 4 5 6} {
    set removed 0
    set touched {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        set leaves [leaves_below $output $means]
        if {[llength $leaves] == 0} {
            continue
        }
        set earliest 1e9
        set latest -1e9
        set free 1
        foreach leaf $leaves {
            if {[dict exists $touched $leaf]} {
                set free 0
            }
            set arrival [lindex [dict get $means $leaf] 0]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        if {$free && $latest > $top && $earliest - $delay > $bottom} {
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            foreach leaf $leaves {
                dict set touched $leaf 1
            }
            incr removed
        }
    }
    estimate_parasitics -placement
    set means [leaf_arrivals]
    lassign [leaf_spread $means] low median high
    puts [format "leaf balance: round %d removed %d delay buffers, means %.1f to %.1f ps" $round $removed $low $high]
    if {$removed == 0} {
        break
    }
}

set target [expr {$high - $balance_window}]

# Hold input registers early in the window
# An input's hold budget starts at the mean clock arrival and shares no
# clock path with its capture register, so the capture loses 10 % of its
# latency to OCV (about 45 ps at SS). In run cts-03's base, 1,897 of the
# 3,024 hold endpoints at FF were such registers. Their leaves are lifted
# only to port_window below the latest leaf instead of balance_window.
# Port registers must stay within 58.8 ps (5 % of the period) of the mean,
# which scripts/clock_report.tcl reports. A window of 75 ps gave no fewer
# hold buffers in run cts-03 and left 4.8 ps of the 80 ps skew limit.
set port_window 70.0
set port_target [expr {$high - $port_window}]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk_l2 scan_en}} {
        lappend inputs $port
    }
}
set port_leaves [dict create]
foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set port_leaves [[sta::sta_to_db_net $net] getName] 1
        }
    }
}
puts [format "port balance: %d leaves with input registers are lifted to %.1f ps" [dict size $port_leaves] $port_target]

# Return the arrival a leaf is lifted to
proc leaf_target {net} {
    if {[dict exists $::port_leaves $net]} {
        return $::port_target
    }
    return $::target
}

# Delay early gated subtrees at their gate
# The tree builder balances each gated subtree within itself, so a gate
# whose leaves are all early is delayed once behind its output, where the
# delay is common to every register of the gate. One delay buffer per leaf
# put 956 buffers under 112 gates in run cts-03's base, and under 92 of
# them every leaf had its own, which no scan or data path between
# neighbouring leaves shares.
puts [format "gate balance: subtrees below %.1f ps get delay" $target]
set gate_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach round {1 2 3 4 5 6} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set leaves [leaves_below $output $means]
        if {[llength $leaves] > 0} {
            lappend gates [list [llength $leaves] $inst $output $leaves]
        }
    }

    # Delay the largest early subtrees first, and nothing inside one twice
    set touched [dict create]
    set added 0
    foreach entry [lsort -integer -decreasing -index 0 $gates] {
        lassign $entry count inst output leaves
        set free 1
        foreach leaf $leaves {
            if {[lindex [dict get $means $leaf] 0] >= [leaf_target $leaf] || [dict exists $touched $leaf]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set buffer [odb::dbInst_create $block $gate_buffer gate_delay_$index]
        set between [odb::dbNet_create $block gate_delay_net_$index]
        incr index
        $between setSigType CLOCK
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $between
            }
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $between
        foreach leaf $leaves {
            dict set touched $leaf 1
        }
        incr added
    }
    estimate_parasitics -placement
    set means [leaf_arrivals]
    lassign [leaf_spread $means] low median high_now
    puts [format "gate balance: round %d added %d delay buffers, means %.1f to %.1f ps" $round $added $low $high_now]
    if {$added == 0} {
        break
    }
}

# Delay early leaves in front of their driver
puts [format "leaf balance: leaves below %.1f ps (input leaves %.1f ps) get delay" $target $port_target]
set index 0
foreach round {1 2 3 4 5} {
    set added 0
    dict for {net entry} $means {
        lassign $entry arrival count
        if {$arrival >= [leaf_target $net]} {
            continue
        }
        set leaf [$block findNet $net]

        # Skip a leaf whose net also feeds later leaves, which the delay
        # would push past the window's top
        set late 0
        foreach below [leaves_below $leaf $means] {
            if {[lindex [dict get $means $below] 0] >= [leaf_target $below]} {
                set late 1
            }
        }
        if {$late} {
            continue
        }
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            puts "leaf balance: no clock input on [$driver getName] ([[$driver getMaster] getName]) driving $net"
            continue
        }
        set parent [$input getNet]
        set buffer [odb::dbInst_create $block $balance_buffer clock_delay_$index]
        set between [odb::dbNet_create $block clock_delay_net_$index]
        $between setSigType CLOCK
        incr index
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        $input disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $between
        $input connect $between
        incr added
    }
    estimate_parasitics -placement
    set means [leaf_arrivals]
    lassign [leaf_spread $means] low median high
    puts [format "leaf balance: round %d added %d delay buffers, means %.1f to %.1f ps" $round $added $low $high]
    if {$added == 0} {
        break
    }
}
detailed_placement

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

# Size up the drivers of slow leaves
# The specification holds clock slew at the registers to 60 ps at TT. On a
# leaf whose wire sets the slew, TT reads about the same as SS (137.5 and
# 138.6 ps on the same pin in run cts-03's base), so the limit is taken
# at SS with 5 ps left for the routed wires. A slow leaf's driver is sized
# up one step a round, and a leaf that is still slow at the largest size is
# split by place again at half the span.
source flow/clock_slew.tcl
set leaf_slew_limit 55.0
set size_steps {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# Return the next size up in the master's own flavour, or nothing
proc next_size {master} {
    if {![regexp {^([^_]+)_(ASAP7_75t_.+)$} $master -> size flavour]} {
        return ""
    }
    foreach steps [list $::size_steps $::gate_steps] {
        set index [lsearch -exact $steps $size]
        if {$index >= 0 && $index < [llength $steps] - 1} {
            return [lindex $steps [expr {$index + 1}]]_$flavour
        }
    }
    return ""
}
foreach round {1 2 3 4} {
    # Read the constraints again, or nets split in the round before still
    # read 80.6 ps here where a new session reads 15 ps
    read_constraints
    estimate_parasitics -placement
    lassign [register_clock_slews $leaf_slew_limit] worst slow_nets
    set resized 0
    set split 0
    foreach name [dict keys $slow_nets] {
        set net [sta::sta_to_db_net [get_nets $name]]
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set bigger [next_size [[$inst getMaster] getName]]
        if {$bigger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $bigger]
            incr resized
        } elseif {[tcl::mathop::+ {*}[split_net $net 0.0 [expr {$clock_span / 2}] 1.0]] > 0} {
            incr split
        } else {
            puts "leaf slew: no larger size for $name ([[$inst getMaster] getName])"
        }
    }
    puts [format "leaf slew: round %d, worst register clock slew %.1f ps, %d nets over %.0f ps, %d drivers sized up, %d nets split" \
        $round $worst [dict size $slow_nets] $leaf_slew_limit $resized $split]
    if {$resized + $split == 0} {
        break
    }
    detailed_placement
}
detailed_placement

# Time with the built tree
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks clk_l2
report_slack tree

# Repair setup and hold at both corners
# The hold margin covers the few picoseconds by which hold reads worse
# in the top's flat timing than in the block alone.
# The limit on added buffers is raised from 20 to 30 % of the cells, so
# that a long repair ends with a count to judge rather than RSZ-0060.
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -max_buffer_percent 30 -verbose

# Legalize the buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack cts
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
report_design_area

save_stage 4_cts
