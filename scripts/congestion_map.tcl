# Global-route congestion map

source flow/setup.tcl
set stage $::env(MAP_STAGE)
set out_dir $::env(MAP_OUT)
file mkdir $out_dir
open_stage $stage

# Route with the reserve asked for
# MAP_ADJUST lists layer and share pairs, as grt_adjustments in
# flow/settings.tcl. The platform's own reserve is M2-M7 0.25.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $::env(MAP_ADJUST) {
    set_global_routing_layer_adjustment $layers $share
}
puts "global route with reserve $::env(MAP_ADJUST)"
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $out_dir/congestion.rpt

# Dump the congestion by gcell and the macro outlines
gui::dump_heatmap Routing $out_dir/congestion.csv
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $out_dir/macros.csv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $units}] \
            [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
            [expr {double([$box yMax]) / $units}]]
    }
}
close $channel
set die [$block getDieArea]
set channel [open $out_dir/die.csv w]
puts $channel [format "%.3f,%.3f" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
close $channel
puts "wrote $out_dir/congestion.csv"
