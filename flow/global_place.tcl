source $::env(FLOW_DIR)/load.tcl
load_design $results/scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement

report_stage global_place
save_stage global_place
