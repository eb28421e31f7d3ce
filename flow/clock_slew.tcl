# Register clock slew, shared by the clock tree and ECO stages

# Return the worst clock slew at the registers, in ps at the slow corner,
# and a dict of each clock net with registers over the limit to the count
# of such registers on it. The memories' clock pins are left out, as in
# sign-off's count of register clock pins.
proc register_clock_slews {limit} {
    set slow [dict create]
    set worst 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "no slew on [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            dict incr slow [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return [list $worst $slow]
}
