source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/route.odb
set block [ord::get_db_block]

# one round: repair on the extracted wires of the routed layout, then route again every net on a changed cell, since
# the router keeps a net's old wires
proc eco_round {round} {
    global block reports
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    detailed_placement
    check_placement -verbose

    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $changed cells changed, [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas -report_file $reports/eco_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    }
}

# rounds
# a rerouted net can come out slower than the repair's estimate of it, so a round follows while the extracted layout
# misses its setup or hold margin
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    report_stage eco_round$round
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts "eco: round $round starts at setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} break
    eco_round $round
}

save_stage eco
