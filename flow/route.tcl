# Global and detailed routing

source flow/setup.tcl
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
set reports $build_dir/reports
file mkdir $reports
set ::clock_tree_built 1

proc report_slack {stage} {
    foreach {check min_max} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
        puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $stage $check $wns $tns]
    }
}

# Run global route and return its total overflow
# The overflow comes from the verbose congestion table, or failing that
# from the congestion report, which the route must write afresh.
proc route_globally {report args} {
    file delete $report
    utl::teeStringBegin
    global_route {*}$args -verbose -congestion_report_file $report
    set log [utl::teeStringEnd]
    set overflow ""
    foreach line [split $log "\n"] {
        regexp {^Total\s.*\s(\d+)\s*$} $line match overflow
    }
    if {$overflow eq ""} {
        if {![file exists $report]} {
            error "no overflow total in the global route report and no $report"
        }
        set file [open $report]
        set text [read $file]
        close $file
        set overflow 0
        foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] {
            incr overflow $count
        }
    }
    return $overflow
}

# Set the layers, the track reserve by layer (flow/settings.tcl) and the
# cells that repair may use, and find the pins' access points
# The platform keeps 25 % of every layer, and the trial route overflowed at
# the top of row B's east pair, where both banks' buses turn from the spine
# into the channel, so M4 to M7, which carry no pin access, keep less.
proc prepare_global_route {} {
    # GRT_ADJUSTMENTS replaces the reserve for a trial at global route
    if {[info exists ::env(GRT_ADJUSTMENTS)]} {
        set ::grt_adjustments $::env(GRT_ADJUSTMENTS)
        puts "global route: trial reserve $::grt_adjustments"
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layers share} $::grt_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
    set_dont_use $::dont_use_cells
    pin_access
}

# Time the global route, report the worst paths and write the figures that
# decide on detailed routing
proc record_global_route {stage overflow} {
    global reports
    estimate_parasitics -global_routing
    report_slack $stage
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
    set figures [list overflow $overflow \
        setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set status [open $reports/5_1_grt.status w]
    puts $status $figures
    close $status
    return $figures
}

# Restart from the saved global route if asked
if {[info exists ::env(ROUTE_FROM_GRT)]} {
    open_stage 5_1_grt
    set status [open $reports/5_1_grt.status]
    set figures [read $status]
    close $status

    # Route again in full where the saved route overflows
    # The incremental route after repair runs no congestion iterations. In
    # run route-06 it left 58 edges over where the first route had none, so
    # the restart routes every net again, with the same reserve.
    if {[dict get $figures overflow] > 0} {
        puts "global route: the saved route overflows ([dict get $figures overflow]); routing again in full"
        prepare_global_route
        set overflow [route_globally $reports/5_1_congestion.rpt -allow_congestion -congestion_iterations 30]
        set figures [record_global_route rerouted $overflow]
        save_stage 5_1_grt
    }
} else {
    open_stage 4_cts
    prepare_global_route

    # Route
    set overflow [route_globally $reports/5_1_congestion.rpt -allow_congestion -congestion_iterations 30]
    puts "global route: overflow $overflow"
    estimate_parasitics -global_routing
    report_slack routed

    # Repair slew and capacitance on the routed wires
    # The extracted route reads slower than the global route's estimate: the
    # 348 pins over the 320 ps limit at SS on run route-10b's extracted
    # layout read 211 to 315 ps here (routed over estimate 1.07 to 1.57,
    # median 1.22). The margins keep pins clear of the limit once the nets
    # are routed in detail, and leave the ECO stage little to change.
    repair_design -slew_margin 35 -cap_margin 20 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # Keep the SLVT share under the specification's 32%
    set cells 0
    set slvt_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $master]} {
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} {
                incr slvt_cells
            }
        }
    }
    puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt_cells / $cells}] $cells]
    if {$slvt_cells > 0.30 * $cells} {
        set_dont_use *_ASAP7_75t_SL
    }

    # Repair setup and hold on the routed wires
    estimate_parasitics -global_routing
    repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
    global_route -start_incremental
    detailed_placement
    set overflow [route_globally $reports/5_1_congestion.rpt -end_incremental -allow_congestion]
    check_placement -verbose

    # Record the figures that decide on detailed routing
    set figures [record_global_route grt $overflow]
    report_design_area
    save_stage 5_1_grt
}

# GRT_ONLY=1 stops here, to judge a layout change at global route
if {[info exists ::env(GRT_ONLY)] && $::env(GRT_ONLY)} {
    puts "global route: $figures; stopping before detailed routing as asked"
    exit
}

# Route in detail only from a clean global route that nearly meets timing
# Setup came out 20 to 45 ps better after detailed routing than at global
# route on this kit, so a miss of up to 40 ps may still close.
set setup_floor -40.0
set hold_floor -5.0
puts "global route: $figures"
if {[dict get $figures overflow] > 0} {
    error "global route overflows ([dict get $figures overflow]), so detailed routing is skipped"
}
if {[dict get $figures setup_wns] < $setup_floor || [dict get $figures hold_wns] < $hold_floor} {
    if {![info exists ::env(ROUTE_ANYWAY)]} {
        error "slack at global route is below $setup_floor ps setup or $hold_floor ps hold, so detailed routing is skipped (ROUTE_ANYWAY=1 routes it)"
    }
    puts "slack at global route is below the floor; routing anyway as asked"
}

# Route in detail
# ROUTE_PASSES bounds the router's passes. The first full pass on this
# design took 85 minutes on 8 threads and left about 47,600 markers, so a
# bounded run gives a routed database, with its markers, to judge the rest
# of the flow and sign-off on. It skips antenna repair, which would route
# again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -output_drc $reports/5_2_route_drc.rpt -output_guide_coverage $reports/5_2_route_guides.csv \
    -verbose 1]
set antenna_rounds 3
if {[info exists ::env(ROUTE_PASSES)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 1
    set antenna_rounds 0
    puts "detailed route bounded to $::env(ROUTE_PASSES) passes, without antenna repair"
}

# Route pass by pass where asked
# The router's own schedule (OpenROAD's drt, FlexDR.cpp, strategy()) rips
# up every net of each window with a marker in its first three passes, at
# window offsets 0, -2 and -5 gcells, and from the fourth pass on rips up
# only the nets at markers, with a marker cost (32) and twice the fixed
# shape cost (16). Its rows are kept here with the router's defaults, the
# shape cost 8 and the marker cost 32: size, offset, maze passes, DRC cost,
# marker cost, fixed shape cost, marker decay, rip-up mode (0 at markers,
# 1 every net), follow the guides.
set router_rows {
    {7  0 3 8  0  8 0.95 1 true}
    {7 -2 3 8  8  8 0.95 1 true}
    {7 -5 3 8  8  8 0.95 1 true}
}
foreach {offsets costs} {{0 -1 -2 -3 -4 -5 -6} {8 32 16} {0 -1 -2 -3 -4} {16 32 24}} {
    foreach offset $offsets {
        lappend router_rows [list 7 $offset 8 {*}$costs 0.95 0 false]
    }
}
# ROUTE_SCHEDULE names the rows that the route takes, one pass each:
#   drc    the first row, then the fourth row's settings at every offset
#          in turn (trial: on the base's global route its second pass took
#          77 minutes to 18,133 markers, route-probe-01 P5, where the
#          router's own took 46 to 11,053 in clean-01);
#   skip3  the default: the router's rows without its third, 0 1 3 4 5 6 ...
#          In clean-01 the third pass took 34 minutes to bring 11,053
#          markers only to 9,947, where the fourth, at the markers, took
#          22 minutes to 848. Without it the base's route ended at 1
#          marker (route-12) and the final revision's at 8 (mc-route-04),
#          and both were signed off after their ECO stages;
#   router the router's own schedule (detailed_route in one call).
# The route ends after ROUTE_PASSES + 1 passes or at no marker.
# ROUTE_WINDOW_SIZES (trial, stepped schedules only) gives the window size in
# gcells of the first passes in turn, in place of the rows' 7. The router
# keeps every window of one checkerboard class (a quarter of the windows, up
# to 1,024) until the class ends, each with its nets' data over the window
# and a margin of 2 um around it, so that the margin's share of that memory
# falls as the window grows. Trial: at 14 gcells the first group held half
# the memory of 7 and left 19 % fewer markers, but took twice the processor
# time (runs/route_probe_03.rst), so the rows keep 7.
proc route_in_steps {route_args rows} {
    detailed_route {*}$route_args -single_step_dr
    set pass 0
    foreach row $rows {
        if {$pass > 0 && [drt::detailed_route_num_drvs] == 0} {
            break
        }
        set start [clock seconds]
        drt::step_dr {*}$row
        incr pass
        puts [format "detailed route: pass %d (%s), %d markers, %.1f min" $pass $row \
            [drt::detailed_route_num_drvs] [expr {([clock seconds] - $start) / 60.0}]]
    }
    drt::step_end
}
set schedule skip3
if {[info exists ::env(ROUTE_SCHEDULE)]} {
    set schedule $::env(ROUTE_SCHEDULE)
}
set passes 7
if {[info exists ::env(ROUTE_PASSES)]} {
    set passes [expr {$::env(ROUTE_PASSES) + 1}]
}
switch -- $schedule {
    router {
        set indices {}
    }
    drc {
        set indices {0}
        for {set pass 1} {$pass < $passes} {incr pass} {
            lappend indices [expr {3 + ($pass - 1) % 7}]
        }
    }
    skip3 {
        set indices {0 1}
        for {set pass 2} {$pass < $passes} {incr pass} {
            lappend indices [expr {$pass + 1}]
        }
    }
    default {
        error "ROUTE_SCHEDULE $schedule is not one of router, drc, skip3"
    }
}
if {$indices eq {}} {
    if {[info exists ::env(ROUTE_WINDOW_SIZES)]} {
        error "ROUTE_WINDOW_SIZES needs a stepped ROUTE_SCHEDULE (drc or skip3)"
    }
    detailed_route {*}$route_args
} else {
    set rows {}
    foreach index [lrange $indices 0 [expr {$passes - 1}]] {
        lappend rows [lindex $router_rows $index]
    }
    if {[info exists ::env(ROUTE_WINDOW_SIZES)]} {
        set pass 0
        foreach size $::env(ROUTE_WINDOW_SIZES) {
            if {![string is integer -strict $size] || $size < 3} {
                error "ROUTE_WINDOW_SIZES: $size is not a window size of 3 gcells or more"
            }
            if {$pass < [llength $rows]} {
                lset rows $pass 0 $size
            }
            incr pass
        }
        puts "detailed route: window sizes of the first passes $::env(ROUTE_WINDOW_SIZES)"
    }
    puts "detailed route: schedule $schedule, router's rows [lrange $indices 0 [expr {$passes - 1}]]"
    set step_args [list -output_drc $reports/5_2_route_drc.rpt -output_guide_coverage $reports/5_2_route_guides.csv \
        -verbose 1 -drc_report_iter_step 1]
    route_in_steps $step_args $rows
}

# Repair antennas and route the changes
set rounds 0
check_antennas -report_file $reports/5_2_antennas.rpt
while {[ant::antenna_violation_count] > 0 && $rounds < $antenna_rounds} {
    repair_antennas -iterations 5
    detailed_route {*}$route_args
    check_antennas -report_file $reports/5_2_antennas.rpt
    incr rounds
}
puts "antenna repair rounds: $rounds, nets in violation: [ant::antenna_violation_count]"
puts "detailed route: [drt::detailed_route_num_drvs] violations"

save_stage 5_2_route
