source $::env(FLOW_DIR)/load.tcl
load_design $results/stitched.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# every port that switches meets a buffer first; clock and constant ports are left out
buffer_ports -inputs -outputs
# the port nets and their buffers are kept, since later repair took the buffer off trst_n and joined the port to its
# registers directly
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach pin [$net getITerms] {
        if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set_dont_touch [get_nets [$net getName]]
            set_dont_touch [get_cells [get_full_name [get_cells [[$pin getInst] getName]]]]
        }
    }
}
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
