source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# antennas
# the router cures what it can with bridges; a net that still breaks a rule gets another round
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    check_antennas -report_file $reports/antenna.rpt
}

save_stage route
