# Netlist from a database

set db_file $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file

# Apply a planted fault, for the checks' own tests
if {[info exists ::env(NETLIST_FAULT)] && $::env(NETLIST_FAULT) ne ""} {
    puts "applying $::env(NETLIST_FAULT)"
    source $::env(NETLIST_FAULT)
}

# Leave out cells without signal pins (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
puts "cells left out: [llength $physical] masters without signal pins"

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $db_file"

# List each net's pins, so that a dump of the nets can annotate them
if {[info exists ::env(NETLIST_PINS)] && $::env(NETLIST_PINS) ne ""} {
    set block [ord::get_db_block]
    set channel [open $::env(NETLIST_PINS) w]
    set listed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {![llength $pins]} continue

        # Key each net by its name as a simulator prints it, and by the
        # names of the ports on it.
        set keys [list [string map {\\ {}} [$net getName]]]
        foreach bterm [$net getBTerms] {
            lappend keys [$bterm getName]
        }
        foreach key [lsort -unique $keys] {
            puts $channel "$key\t[join $pins \t]"
        }
        incr listed [llength $pins]
    }
    close $channel
    puts "listed $listed pins in $::env(NETLIST_PINS)"
}
