# l2x_slice placement reports

source flow/setup.tcl
source flow/floorplan_inputs.tcl
set stage 3_5_repair
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
open_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by the unit that holds them
set all_registers [get_cells -filter "ref_name =~ SDFH*" *]
proc registers {pattern} {
    set found {}
    foreach cell $::all_registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set windows [registers {u_spine.port*u_window*}]
set age [registers {u_spine.u_age_matrix*}]
set bank_ctrl [registers {u_spine.pair*u_bank_ctrl*}]
set port_return [registers {u_spine.output_port*u_port_return*}]
set loop [concat $windows $age]
puts "registers: windows [llength $windows], age matrix [llength $age], bank controllers [llength $bank_ctrl], port return [llength $port_return]"

# worst setup paths by group, slow corner
proc worst {title args} {
    puts "\n==== $title"
    if {[catch {report_checks -path_delay max -corner slow -format full -digits 1 {*}$args} message]} {
        puts "no path: $message"
    }
}
report_worst_slack -max -digits 1
report_tns -digits 1
worst "arbitration loop" -from $loop -to $loop
worst "request crossbar" -from $loop -to $bank_ctrl
worst "return crossbar" -from $bank_ctrl -to $port_return
worst "SRAM inputs" -to [get_pins -of [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
worst "SRAM outputs" -from [get_cells -filter "ref_name =~ fake*"]
worst "input ports" -from [all_inputs -no_clocks]
worst "output ports" -to [all_outputs]
worst "overall"

# local density by region: cell area over the row area in it
puts "\n==== local density by region"
set row_a_top [expr {$row_a_y + $bank_height}]
set row_b_top [expr {$row_b_y + $bank_height}]
proc region_of {x y} {
    global row_a_y row_a_top row_b_y row_b_top west_strip_x1
    if {$y >= $row_a_top} { return north_band }
    if {$y < $row_b_y} { return south_band }
    if {$x < $west_strip_x1} { return west_strip }
    if {$y >= $row_b_top && $y < $row_a_y} { return spine }
    return channels
}
set cell_area [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict incr cell_area $region [expr {[$box getDX] * [$box getDY]}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$site * 20}]} {
        set width [expr {min($site * 20, [$box xMax] - $x)}]
        set region [region_of [expr {($x + $width / 2.0) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        dict incr row_area $region [expr {$width * [$box dy]}]
    }
}
foreach region {north_band channels spine south_band west_strip} {
    set cells [expr {[dict exists $cell_area $region] ? [dict get $cell_area $region] : 0}]
    set rows [expr {[dict exists $row_area $region] ? [dict get $row_area $region] : 0}]
    puts [format "%-11s cells %8.1f um2  rows %8.1f um2  density %5.1f %%" $region \
        [expr {$cells / double($dbu * $dbu)}] [expr {$rows / double($dbu * $dbu)}] \
        [expr {$rows ? 100.0 * $cells / $rows : 0}]]
}

# nets across the spine's north and south edges
puts "\n==== nets across the spine edges"
foreach edge {north south} y [list $spine_y1 $spine_y0] {
    set line [expr {round($y * $dbu)}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set py [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$py >= $line} { set above 1 } else { set below 1 }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            if {[$box yMin] >= $line} { set above 1 } else { set below 1 }
        }
        if {$above && $below} { incr crossing }
    }
    puts "spine $edge edge (y = $y um): $crossing nets"
}

# trial global route
puts "\n==== trial global route"
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion.rpt
