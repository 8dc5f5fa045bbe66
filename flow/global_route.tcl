source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/cts.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# repair on the global routes; only the nets that it touches are routed again, so the others keep the routes it saw.
# hold repair can size cells on late paths, so setup is repaired again after it
global_route -start_incremental
repair_design

# repair leaves the nets that case analysis holds constant, yet sign-off limits their slew too: the test controls are
# repaired once more with the case analysis lifted, and with a margin for what detailed routing adds
unset_case_analysis [get_ports $::env(ROUTE_CASE_PORTS)]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
read_sdc $::env(SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

report_stage global_route
save_stage global_route
