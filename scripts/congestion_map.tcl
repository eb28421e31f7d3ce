# Global-route congestion map

source flow/setup.tcl
set stage $::env(MAP_STAGE)
set out_dir $::env(MAP_OUT)
file mkdir $out_dir
open_stage $stage

# Route with the reserve asked for
# MAP_ADJUST lists layer and share pairs, as grt_adjustments in
# flow/settings.tcl. The platform's own reserve is M2-M7 0.25. With that
# reserve the router's rounds against overflow did not end in two hours
# (run grt-ref), so MAP_ITERATIONS bounds them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $::env(MAP_ADJUST) {
    set_global_routing_layer_adjustment $layers $share
}
# Take the clock nets' non-default rules off for this map
# The router gives up a rule one net a round when it cannot clear the
# overflow, and the tree has about 140 gated nets, so the rounds would not
# end. The rules are left on the clock nets in the flow.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
puts "global route with reserve $::env(MAP_ADJUST), $::env(MAP_ITERATIONS) rounds against overflow"
global_route -allow_congestion -congestion_iterations $::env(MAP_ITERATIONS) -verbose \
    -congestion_report_file $out_dir/congestion.rpt
