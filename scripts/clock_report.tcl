# Clock skew and insertion delay

# Registers only: flip-flops by their clock pins, without clock gates or
# memories. Skew is the spread of the late rise arrivals at one corner.
# Every register's clock pin must be driven through the tree's own cells
# only, from the clock port: the tree builder's buffers, the clock stage's
# own buffers and the design's clock gates. A register behind any other
# cell (a repair buffer, a logic gate) fails the check.
# Ends with CLOCK PASS, CLOCK FAIL (over the limit, or a foreign cell on a
# clock path) or an error (cannot run).
# CLOCK_FAULT names a script sourced after the database is read (self-test).
set skew_limit 80.0
set corner $::env(CORNER)

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {![dict exists {slow SS fast FF} $corner]} {
    error "corner $corner is neither slow nor fast"
}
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
read_db $::env(CLOCK_ODB)
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
    source $::env(CLOCK_FAULT)
    puts "clock: planted fault from $::env(CLOCK_FAULT)"
}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Read parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    puts "clock: parasitics from $::env(CLOCK_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "clock: parasitics from the global routes"
} else {
    estimate_parasitics -placement
    puts "clock: parasitics from placement"
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# Trace every register's clock pin back to the clock port, through the
# driver of each net, and sort the cells met on the way. The tree's cells:
# the tree builder's buffers (clkbuf_*, and delaybuf_* for its delay
# buffers), the clock stage's own buffers (clkbuf_split_*, clkbuf_repeat_*,
# clock_delay_*, gate_delay_*, in flow/cts.tcl), the ECO stage's leaf
# repeaters (clock_repeat_*, in flow/eco.tcl) and the clock gates (ICG
# masters, whose clock input is CLK). Anything else on the way is foreign.
set tree_prefixes {clkbuf_ delaybuf_ clock_delay_ gate_delay_ clock_repeat_}
set traced [dict create]
set tree_cells [dict create]
set foreign [dict create]
set block [ord::get_db_block]

# Return the cells that drive a net, back to the clock port
proc trace_clock {net} {
    global traced
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set name [$net getName]
        if {[dict exists $traced $name]} {
            return [concat $path [dict get $traced $name]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] > 0} {
                return $path
            }
            error "clock net $name has no driver"
        }
        set inst [$driver getInst]
        lappend path $inst
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        # A cell with no clock or buffer input ends the path
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $path
        }
        set net [$input getNet]
    }
    error "clock path deeper than 64 cells at [$net getName]"
}

proc is_tree_cell {inst} {
    global tree_prefixes
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach prefix $tree_prefixes {
        if {[string match $prefix* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Collect the registers' clock arrivals
set arrivals {}
set arrival_of [dict create]
set buffered 0
set registers_off_tree 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {![get_property $pin is_register_clock] || [$master getType] eq "BLOCK"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    dict set arrival_of [get_full_name $cell] $arrival

    # Sort the cells on its clock path
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "register clock pin [get_full_name $pin] is not connected"
    }
    set path [trace_clock $net]
    dict set traced [$net getName] $path
    set off 0
    foreach inst $path {
        set name [$inst getName]
        if {[is_tree_cell $inst]} {
            dict set tree_cells $name 1
        } else {
            dict lappend foreign $name [get_full_name $cell]
            set off 1
        }
    }
    incr registers_off_tree $off
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [string match "clkbuf*" [get_full_name [get_cells -of_objects $driver]]]} {
        incr buffered
    }
}
puts [format "clock: %d tree cells on the registers' clock paths, %d foreign cells, %d registers behind a foreign cell" \
    [dict size $tree_cells] [dict size $foreign] $registers_off_tree]
set shown 0
dict for {name registers} $foreign {
    set inst [$block findInst $name]
    puts [format "clock: foreign cell %s (%s) before %d registers, first %s" $name \
        [[$inst getMaster] getName] [llength [lsort -unique $registers]] [lindex $registers 0]]
    if {[incr shown] >= 20} {
        break
    }
}

set count [llength $arrivals]
if {$count == 0} {
    error "no register clock pins found"
}
if {$buffered == 0} {
    error "no register hangs on a clock buffer, so there is no clock tree"
}

set arrivals [lsort -real $arrivals]
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / $count}]
set skew [expr {$last - $first}]

puts [format "clock: corner %s, %d registers, %d on tree buffers" $corner $count $buffered]
puts [format "clock: insertion delay min %.1f ps, mean %.1f ps, max %.1f ps" $first $mean $last]
puts [format "clock: skew %.1f ps, limit %.1f ps" $skew $skew_limit]

# Show how far the port registers stand from the mean
set port_registers [concat \
    [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
set spread 0.0
set ports 0
foreach cell $port_registers {
    set name [get_full_name $cell]
    if {[dict exists $arrival_of $name]} {
        set spread [expr {max($spread, abs([dict get $arrival_of $name] - $mean))}]
        incr ports
    }
}
puts [format "clock: %d port registers, at most %.1f ps from the mean" $ports $spread]
if {$skew > $skew_limit || [dict size $foreign] > 0} {
    if {[dict size $foreign] > 0} {
        puts "clock: registers hang behind cells that are not the tree's"
    }
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
