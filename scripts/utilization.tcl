# Standard-cell utilization

# database from DB; bounds from UTILIZATION_MIN and UTILIZATION_MAX (%)
set db_file build/l2x_slice/3_3_gpl.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
if {![file exists $db_file]} {
    error "utilization: no database $db_file"
}
puts "utilization of $db_file"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "utilization: $db_file holds no design"
}

# Count logic, flops, buffers, clock gates and ties. Taps, fill and decap
# are physical only and stay out, as do the macros.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    if {[regexp {^ICG} $name]} { return clock_gate }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name]} { return flop }
    if {[regexp {^(TIEHI|TIELO)} $name]} { return tie }
    if {[regexp {^(BUF|HB|INV)} $name]} { return buffer }
    return logic
}

set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set area [dict create logic 0.0 flop 0.0 buffer 0.0 clock_gate 0.0 tie 0.0]
set count [dict create logic 0 flop 0 buffer 0 clock_gate 0 tie 0]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set cell_area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {$kind eq "macro"} {
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {$kind ne "physical"} {
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
        dict incr count $kind
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
set free_area [expr {$core_area - $macro_area}]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0 || $free_area <= 0} {
    error "utilization: no standard cells or no free core area in $db_file"
}
set utilization [expr {100.0 * $cell_area / $free_area}]

foreach kind {logic flop buffer clock_gate tie} {
    puts [format "  %-11s %7d cells %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "core area %.1f um2, macros %.1f um2, free %.1f um2" $core_area $macro_area $free_area]
puts [format "standard cells %d, area %.1f um2" $cells $cell_area]
puts [format "utilization %.2f %%" $utilization]

if {[info exists ::env(UTILIZATION_MIN)] && $utilization < $::env(UTILIZATION_MIN)} {
    error [format "utilization %.2f %% is below %s %%" $utilization $::env(UTILIZATION_MIN)]
}
if {[info exists ::env(UTILIZATION_MAX)] && $utilization > $::env(UTILIZATION_MAX)} {
    error [format "utilization %.2f %% is above %s %%" $utilization $::env(UTILIZATION_MAX)]
}
