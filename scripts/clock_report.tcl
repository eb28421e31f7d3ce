# Clock skew and insertion delay

# Registers only: flip-flops by their clock pins, without clock gates or
# memories. Skew is the spread of the late rise arrivals at one corner.
# Ends with CLOCK PASS, CLOCK FAIL (over the limit) or an error (cannot run).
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

# Collect the registers' clock arrivals
set arrivals {}
set arrival_of [dict create]
set buffered 0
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
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [string match "clkbuf*" [get_full_name [get_cells -of_objects $driver]]]} {
        incr buffered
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
if {$skew > $skew_limit} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
