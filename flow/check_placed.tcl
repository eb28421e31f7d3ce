# l2x_slice placed database checks

source flow/setup.tcl

set stage 3_3_gpl
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
read_db $build_dir/$stage.odb
if {[info exists ::env(FLOW_SDC)]} {
    set flow_sdc $::env(FLOW_SDC)
}
set block [ord::get_db_block]
set failures {}

# Read the constraints with every object query recorded, so that a name
# that matches nothing is caught.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $flow_sdc
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}
puts "constraint queries that match nothing: [llength $unmatched]"

# check_setup must be clean: no unconstrained endpoint, unclocked
# register, loop or clock fault
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report $build_dir/reports/check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts [join [lrange [split $findings "\n"] 0 30] "\n"]
    lappend failures "check_setup reports faults, see $report"
}
puts "check_setup findings: [llength [regexp -all -inline -line {^Warning:.*} $findings]]"

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "macros checked: [llength $macros]"
if {[llength $macros] != 12} {
    lappend failures "expected 12 macros, found [llength $macros]"
}

# every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr floating
            if {$floating <= 20} {
                puts "supply pin not on $expected: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "supply pins off their net: $floating"
if {$floating} {
    lappend failures "$floating supply pins off their net"
}
# Before legalization cells are off the rails, so only the grid and the
# macros are checked there.
set grid_options {}
if {$stage eq "3_3_gpl"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "placed database checks failed: [llength $failures]"
}
puts "placed database checks passed"
