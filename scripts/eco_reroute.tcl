# ROUTING REPAIR
# Sign-off's routing check found one corner spacing on M4 at (231.928, 135.684) um between the
# via landings of these two nets, which the router's own count had passed. Both nets lose their
# wires and are routed again against the rest, which stays as it is. A listed net that no longer
# exists stops the ECO, since its entry then belongs to another layout.
set reroute_nets {align_prev/net10312 align_prev/net12220}

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 908 "The net $name to be routed again is missing or has no wires."
    }
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 909 "Nets are left unrouted after the ECO's detailed route."
}
utl::info FLW 910 "Routed [llength $reroute_nets] nets again: [join $reroute_nets {, }]."
