# Pin access of a saved layout with or without the clock nets' non-default
# rules
#
# The router gives each cell with a pin on a net with a non-default rule a
# pin-access class of its own (OpenROAD's drt, FlexPA_unique.cpp,
# computeUniqueClassKey), and every other cell the class of its master,
# orientation and track offsets, whose access points are found on one
# member. The ECO stage (flow/eco.tcl) takes the clock nets' rules off
# before its route, so there the registers fall into their masters' shared
# classes. This session finds the access points as the route (NDR=keep) or
# as the ECO (NDR=drop) finds them, and saves the layout with them, for
# scripts/access_point_shift.py.
#   DB=IN.odb OUT=OUT.odb NDR=keep|drop openroad -no_init -no_splash -exit \
#       -threads N scripts/ndr_pin_access.tcl
foreach name {DB OUT NDR} {
    if {![info exists ::env($name)]} {
        error "ndr_pin_access: $name is not set"
    }
}
if {$::env(NDR) ni {keep drop}} {
    error "ndr_pin_access: NDR is $::env(NDR), not keep or drop"
}
if {![file exists $::env(DB)]} {
    error "ndr_pin_access: no file $::env(DB)"
}
source flow/settings.tcl
if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}
read_db $::env(DB)
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled
        if {$::env(NDR) eq "drop"} {
            $net setNonDefaultRule NULL
        }
    }
}
if {$ruled == 0} {
    error "ndr_pin_access: no net of $::env(DB) has a non-default rule"
}
puts "ndr_pin_access: $ruled nets with a non-default rule, rules $::env(NDR)"
set_routing_layers -signal $signal_layers -clock $clock_layers
pin_access
write_db $::env(OUT)
puts "ndr_pin_access: saved $::env(OUT)"
