# Timing and slew repair on the routed database (ECO)
#
# The routed wires are extracted (flow/extract.tcl, in a session of its
# own, since the extraction rewrites the wires), slew, capacitance, setup
# and hold are repaired against them at both corners, the new and resized cells are
# legalized with every other cell held in place, the wires of each net that
# touches a moved, new or resized cell are taken out, and the router
# connects them again. Run route-03 showed why a stage after the route is
# needed: slew was last repaired at global route, and 384 pins read over
# the 320 ps limit on the extracted layout.

source flow/setup.tcl
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1
open_stage 5_2_route

# ECO_SKIP=1 passes the route through unchanged, for a trial route whose
# router markers an ECO route could not clear in the time at hand.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
    puts "eco: skipped as asked; the route passes through unchanged"
    save_stage 5_3_eco
    exit
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_slack {stage} {
    foreach {check min_max} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
        puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $stage $check $wns $tns]
    }
}

# Time the route as it stands on its extraction
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
set spef $build_dir/5_3_eco_before.spef
if {![file exists $spef]} {
    error "eco: no $spef; flow/extract.tcl writes it"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's place and master, and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Repeat long clock leaves
# The clock tree's own sizing (flow/cts.tcl) leaves a few leaf nets whose
# registers read over 55 ps of clock slew at SS on the routed wires: they
# run a long way, over 100 um on some, to a handful of registers, behind
# the largest buffer already. The loads of such a net that lie more than
# 15 um from its driver are gathered into groups at most 15 um across, and
# each group gets a buffer of its own at its centre, fed from the net.
# The limit is the tree's own leaf target at SS. Sign-off's clock slew
# limit is 60 ps at TT, and on these wire-bound leaves TT reads only about
# 3 % under SS: on route-11c with a limit of 75 ps here, one leaf
# (clknet_4_10__leaf__39720_, BUFx16f, 18 registers up to 30 um away)
# read 65.5 ps at SS and 63.5 ps at TT, and was left as it was.
# A repeater puts one buffer more on its loads' clock path. Where the leaf's
# driver is fed through one of the clock stage's delay buffers
# (clock_delay_*, flow/cts.tcl) that feeds nothing else, that delay buffer
# is taken out, so that the repeated loads keep their count of buffers and
# the rest of the leaf loses one. On route-12's layout the same leaf got
# three repeaters behind its delay buffer (clock_delay_344, BUFx4), and its
# repeated registers read up to 410.2 ps at SS on the final extraction,
# where every other register read 322.8 to 387.7 ps: 87.4 ps of skew
# against the limit of 80 (runs/route_12.rst). Timed on placement
# estimates with and without that delay buffer, the leaf's registers moved
# from 364.7 to 393.8 ps to 335.6 to 364.8 ps.
set leaf_slew_limit 55.0
set repeat_reach 15.0
set repeat_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_slew.tcl
lassign [register_clock_slews $leaf_slew_limit] worst slow_nets
puts [format "clock leaves: worst register clock slew %.1f ps at SS, %d nets with registers over %.0f ps" \
    $worst [dict size $slow_nets] $leaf_slew_limit]
set repeaters 0
set delays_removed 0
foreach name [dict keys $slow_nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq ""} {
        puts "clock leaves: $name has no driver cell, left as it is"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_inst [$iterm getInst]
        }
    }
    set repeaters_before $repeaters
    lassign $driver driver_x driver_y
    set far {}
    foreach load $loads {
        lassign $load iterm x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_reach * $dbu} {
            lappend far $load
        }
    }
    # gather from the farthest load outwards
    set far [lsort -command {apply {{a b} {
        expr {([lindex $b 1] + [lindex $b 2]) - ([lindex $a 1] + [lindex $a 2])}}}} $far]
    while {[llength $far] > 0} {
        set seed [lindex $far 0]
        set group {}
        set rest {}
        foreach load $far {
            if {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2]) <= $repeat_reach * $dbu} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set buffer [odb::dbInst_create $block $repeat_master clock_repeat_$repeaters]
        set output [odb::dbNet_create $block clock_repeat_net_$repeaters]
        $output setSigType CLOCK
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr repeaters
    }

    # Take out the delay buffer in front of a repeated leaf's driver
    if {$repeaters == $repeaters_before} {
        continue
    }
    set driver_input [$driver_inst findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
        continue
    }
    set between [$driver_input getNet]
    set delay ""
    foreach iterm [$between getITerms] {
        if {[$iterm isOutputSignal]} {
            set delay [$iterm getInst]
        }
    }
    if {$delay eq "" || ![string match clock_delay_* [$delay getName]]
        || [llength [$between getITerms]] != 2 || [llength [$between getBTerms]] != 0} {
        continue
    }
    set parent [[$delay findITerm A] getNet]
    puts [format "clock leaves: %s: delay buffer %s (%s) taken out, driver %s fed from %s" \
        $name [$delay getName] [[$delay getMaster] getName] [$driver_inst getName] [$parent getName]]
    $driver_input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $between
    $driver_input connect $parent
    incr delays_removed
}
global_connect
puts "clock leaves: $repeaters repeaters added, $delays_removed delay buffers taken out"
lassign [register_clock_slews $leaf_slew_limit] worst slow_nets
puts [format "clock leaves: after repeating, worst register clock slew %.1f ps at SS (the changed nets without wire loads), %d nets over %.0f ps" \
    $worst [dict size $slow_nets] $leaf_slew_limit]

# Repair on the extracted wires
# The slew margin keeps the repaired pins clear of the limit once the
# changed nets are routed again.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 5 -hold_margin 5 -repair_tns 100 -verbose

# Legalize only what changed
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr kept
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Routed wires on access points that this session no longer finds
# ECO_ACCESS=check (trial): the router's pin access runs here on the
# legalized placement, with the routed wires in place, and
# scripts/access_point_shift.py compares it with the routed database's:
# every pin of an unchanged cell whose wire lands on an access point that
# is gone is listed, and its net's wires are taken out below, so that the
# router connects it again. The router stops the process with DRT-1231
# when a pin that a wire reaches in its window has no access point there.
# On route-12's layout the list was empty (runs/route_12.rst). A route
# that kept this pin access (detailed_route -no_pin_access) in place of
# finding its own left 18,862 markers at 70 % of its first pass after
# 23 minutes, where the ECO's first pass leaves under a thousand, and was
# stopped; the route finds its own.
set access_nets {}
set access_check [expr {[info exists ::env(ECO_ACCESS)] && $::env(ECO_ACCESS) eq "check"}]
if {$access_check} {
    set access_list $reports/eco_access_unwire.txt
    file delete $access_list
    pin_access
    save_stage 5_3_eco_access
    exec openroad -no_init -no_splash -exit -python scripts/access_point_shift.py $build_dir/5_2_route.odb \
        $build_dir/5_3_eco_access.odb --unwire $access_list >@ stdout 2>@ stderr
    if {![file exists $access_list]} {
        error "eco: scripts/access_point_shift.py wrote no $access_list"
    }
    set channel [open $access_list]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line ne ""} {
            lappend access_nets [lindex $line 1]
        }
    }
    close $channel
    puts "eco: [llength $access_nets] routed pins land on an access point that this session does not find"
}

# Take out the wires of every net on a changed cell
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
# and of every net whose pins changed, as where a cell was removed
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr changed
    }
}
# and of every net on a cell with a pin that an earlier attempt left
# without access point
# The router stops the whole process with DRT-1231 when a pin has no access
# point, here on registers that the ECO did not change (a trial on run
# route-08's layout, twice on the same pin). The make rule collects the
# named pins in eco_unwire.txt and runs this stage again, and the nets on
# those cells are routed afresh, with access points found for their new
# neighbours.
set unwire_file $reports/eco_unwire.txt
if {[file exists $unwire_file]} {
    set channel [open $unwire_file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
                puts "eco: wires of [$net getName] taken out (pin $name had no access point)"
            }
        }
    }
}
foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    dict set nets $name $net
}
set unwired 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: $changed cells new, moved, resized or removed, $kept held; wires taken out of $unwired nets"
global_connect
global_route -end_incremental -allow_congestion
save_stage 5_3_eco_placed
if {[info exists ::env(ECO_NO_ROUTE)] && $::env(ECO_NO_ROUTE)} {
    puts "eco: stopping before the route as asked"
    exit
}

# Route only what changed
# Every net keeps the guides of the incremental global route. In its first
# three passes the router leaves every net that still has wires in place
# and routes only the nets whose wires were taken out above; from the
# fourth pass on it rips up any net at a marker, as in a full route, and
# routes it again along its guides. Run eco-10b-04 cleared the guides of the
# untouched nets: its first three passes stood at 5,117, 1,580 and about
# 1,500 markers, where the rest wait for untouched nets to move, and those
# nets would then have had no guides to be routed along. The guides had
# been cleared after run eco-10b-01, whose 1,579,250 markers came from the
# extraction that had run in the same session, not from the guides.
puts "eco: [dict size $nets] nets to route; every net keeps its guides"

# Hold the clock nets to the LEF's rules in this route
# The tree's nets keep the double spacing that their non-default rules gave
# them in the full route, but a router session that reads them already
# routed counts their pins against the rule. On run eco-11c-01, 1,116 of the
# 1,328 markers after the second pass were spacing markers on M1 and M2 at
# untouched clock nets, in places where drt::check_drc read none on the
# database before and after the repair. Sign-off holds such nets to the
# LEF's spacing as well. A clock net that the ECO adds or changes is then
# routed at the LEF's spacing too.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "eco: non-default rules taken off $ruled nets for the route"

# ROUTE_PASSES bounds the router's passes here too, as in flow/route.tcl.
set route_args [list -output_drc $reports/5_3_eco_drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_PASSES)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 1
    puts "eco detailed route bounded to $::env(ROUTE_PASSES) passes"
}
detailed_route {*}$route_args
puts "eco detailed route: [drt::detailed_route_num_drvs] violations"
report_design_area
save_stage 5_3_eco
