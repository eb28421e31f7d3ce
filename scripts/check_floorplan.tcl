# Floorplan and scan check

# database from DB, flow settings from FLOW_SETTINGS
set db_file build/l2x_slice/3_3_gpl.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

set settings flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
}
source $settings
source flow/floorplan_inputs.tcl

# utilization, within 3 points of the target
set ::env(DB) $db_file
set ::env(UTILIZATION_MIN) [expr {$utilization_target - 3.0}]
set ::env(UTILIZATION_MAX) [expr {$utilization_target + 3.0}]
if {[catch {source scripts/utilization.tcl} message]} {
    if {![info exists block] || $block eq "NULL"} {
        error $message
    }
    fail $message
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# macros by master, in name order, against their slots
puts "checking macro places"
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [macros_of fakeram_256x128]
set queues [macros_of fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $queues] != 4} {
    fail "expected 8 banks and 4 queue macros, found [llength $banks] and [llength $queues]"
}
foreach inst [concat $banks $queues] slot [concat $bank_slots $queue_slots] {
    if {$inst eq ""} break
    lassign $slot x y orientation
    lassign [$inst getLocation] actual_x actual_y
    if {abs($actual_x - [um $x]) > 1 || abs($actual_y - [um $y]) > 1 || [$inst getOrient] ne $orientation} {
        fail "[$inst getName] at ($actual_x $actual_y) [$inst getOrient], planned ([um $x] [um $y]) $orientation"
    }
}

# Bank pins face the channel: the MY bank's east edge and the R0 bank's
# west edge stand one channel apart, and the pairs one gap apart.
foreach row {0 4} {
    set row_banks [lrange $banks $row [expr {$row + 3}]]
    if {[llength $row_banks] != 4} continue
    lassign $row_banks west_my west_r0 east_my east_r0
    foreach {my r0} [list $west_my $west_r0 $east_my $east_r0] {
        set channel [expr {[[$r0 getBBox] xMin] - [[$my getBBox] xMax]}]
        if {[$my getOrient] ne "MY" || [$r0 getOrient] ne "R0" || abs($channel - [um $channel_width]) > [um 0.1]} {
            fail "banks [$my getName] and [$r0 getName] do not face a [format %.1f $channel_width] um channel"
        }
    }
    set gap [expr {[[$east_my getBBox] xMin] - [[$west_r0 getBBox] xMax]}]
    if {abs($gap - [um $pair_gap]) > [um 0.1]} {
        fail "bank pairs of row [expr {$row / 4}] stand [expr {$gap / double($dbu)}] um apart"
    }
}
foreach inst $queues {
    if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [[$block getCoreArea] xMin]} {
        fail "queue macro [$inst getName] is not at the west edge with its pins east"
    }
}

# keep-outs: no row within a macro's halo, no cell on a macro
puts "checking keep-outs"
set halo [um $macro_halo]
set blocked 0
set covered 0
foreach macro [concat $banks $queues] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr blocked
        }
    }
}
# Cells may still overlap a macro's edge before legalization, so cells on
# macros count only once every cell sits on a row.
set row_ys {}
foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    if {![dict exists $row_ys [$cell_box yMin]]} { set legal 0 }
    set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    foreach macro [concat $banks $queues] {
        set box [$macro getBBox]
        if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
            incr covered
        }
    }
}
puts "rows inside macro keep-outs: $blocked, cells on macros: $covered (legalized: $legal)"
if {$blocked} { fail "$blocked rows reach into macro keep-outs" }
if {$covered && $legal} { fail "$covered cells lie on macros" }

# pin sides
puts "checking pin sides"
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pin_box [$port getBBox]
    set cx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set cy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side ""
    if {[$pin_box yMax] == [$die yMax]} { set side north }
    if {[$pin_box yMin] == [$die yMin]} { set side south }
    if {[$pin_box xMin] == [$die xMin]} { set side west }
    if {[$pin_box xMax] == [$die xMax]} { set side east }
    set ok 1
    switch -glob -- $name {
        core0_* { set ok [expr {$side eq "north" && $cx < $middle}] }
        core1_* { set ok [expr {$side eq "north" && $cx >= $middle}] }
        core2_* { set ok [expr {$side eq "south" && $cx < $middle}] }
        core3_* { set ok [expr {$side eq "south" && $cx >= $middle}] }
        axi_* { set ok [expr {$side eq "west"}] }
        default {
            set ok [expr {$side eq "east" && $cy >= [um $spine_y0] && $cy <= [um $spine_y1]}]
        }
    }
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 10} { puts "  $name on side '$side' at ($cx $cy)" }
    }
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 7} {
        fail "pin $name on [$layer getName], outside M2 to M7"
    }
}
puts "pins off their side: $misplaced"
if {$misplaced} { fail "$misplaced pins off their side" }

# scan chains, traced through buffers
puts "checking scan chains"
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend pending [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            }
        }
    }
    return $found
}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set flop [$load getInst]
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $chain passes [$flop getName] twice"
            break
        }
        dict set chained [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end"
    }
    puts "  chain $chain: $length flops to $end"
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr flops }
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $name]} { incr plain }
}
puts "scan flops $flops, in chains [dict size $chained], flops without scan $plain"
if {$flops != [dict size $chained]} { fail "[expr {$flops - [dict size $chained]}] scan flops in no chain" }
if {$plain} { fail "$plain flops without scan" }

# every clock gate's test enable on scan_en
set scan_en [$block findBTerm scan_en]
set off_scan 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_masters [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne [$scan_en getNet]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            set net NULL
            break
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    if {$net eq "NULL"} { incr off_scan }
}
puts "clock gates $gates, test enable off scan_en $off_scan"
if {$off_scan} { fail "$off_scan clock gates without scan_en on their test enable" }

# routing layers in the flow's settings and the grid
puts "checking routing layers"
if {$signal_layers ne "M2-M7" || $min_signal_layer ne "M2" || $max_signal_layer ne "M7"} {
    fail "flow routes signals on $signal_layers, not M2-M7"
}
lassign [split $clock_layers -] clock_min clock_max
foreach layer [list $clock_min $clock_max] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level < 2 || $level > 7} { fail "flow routes clocks on $clock_layers, outside M2-M7" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                fail "[$net getName] has wires on [$layer getName]"
                break
            }
        }
    }
}

if {[llength $failures]} {
    error "floorplan check failed: [llength $failures] findings"
}
puts "floorplan check passed"
