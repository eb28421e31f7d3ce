# Route of the ECO's changes

source flow/setup.tcl
set reports $build_dir/reports
set ::clock_tree_built 1
open_stage 5_3_eco_placed

if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
    puts "eco route: skipped as asked; the route passes through unchanged"
    save_stage 5_3_eco
    exit
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take out the wires of the nets on pins that an earlier attempt left
# without access point
# The router stops the whole process with DRT-1231 when a pin has no access
# point, here on registers that the ECO did not change (a trial on run
# route-08's layout, twice on the same pin). The make rule collects the
# named pins in eco_unwire.txt and runs this step again, and the nets on
# them are routed afresh, with access points found for their new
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
            error "eco route: no instance for pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco route: pin $name has no net"
        }
        foreach other [$inst getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                puts "eco route: wires of [$net getName] taken out (pin $name had no access point)"
            }
        }
    }
}

# Find access points again and route
# ROUTE_PASSES bounds the router's passes here too, as in flow/route.tcl.
set route_args [list -output_drc $reports/5_3_eco_drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_PASSES)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 1
    puts "eco detailed route bounded to $::env(ROUTE_PASSES) passes"
}
pin_access
detailed_route {*}$route_args
puts "eco detailed route: [drt::detailed_route_num_drvs] violations"

# Extract and time the result
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_after.spef
read_spef -corner slow $build_dir/5_3_eco_after.spef
read_spef -corner fast $build_dir/5_3_eco_after.spef
foreach {check min_max} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    puts [format "eco: %s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_3_eco
