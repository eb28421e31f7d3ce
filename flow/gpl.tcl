# l2x_slice global placement and scan chains

source flow/setup.tcl
open_stage 3_1_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Place timing driven only. The routability mode tripled the run time, and
# the trial global route overflows on a few dozen edges without it.
global_placement -density $place_density -timing_driven

# Stitch the chains by placement. Flops are split into horizontal stripes
# of equal count, one chain each. A chain runs west along the upper half of
# its stripe and back east along the lower half, so it starts and ends near
# its scan pins at the east edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set upper [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    set lower [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop [concat $upper $lower] {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # the last flop drives scan_out
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[[$driver getMaster] getName] in [list $tie_lo_cell $tie_hi_cell]} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
    puts "scan chain $chain: [llength $stripe] flops"
}

# supplies of the buffers that placement added
global_connect

save_stage 3_3_gpl
