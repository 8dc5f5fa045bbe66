source $::env(FLOW_DIR)/load.tcl
load_design $results/stitched.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# every port that switches meets a buffer first; clock and constant ports are left out
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
