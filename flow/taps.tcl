# l2x_slice well taps

source flow/setup.tcl
open_stage 2_3_pins

# taps every 25 um and at both ends of every row
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give every row a tap at its middle if it has none. Rows in the bank
# channels and beside the queue macros are short, and tapcell leaves some of
# them without one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict set tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] 1
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict keys [dict get $tapped [$box yMin]]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box dx] / 2) / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "tap_row_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
}
puts "rows without a tap from tapcell: $added"

save_stage 2_4_taps
