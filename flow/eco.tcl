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
    read_routed_parasitics eco_round
    report_stage eco_round$round
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts "eco: round $round starts at setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} break
    eco_round $round
}

# threshold recovery
# the SLVT cells with the most setup slack go back to the LVT cell of the same size, which has the same footprint and
# pins, so no wire changes, until SLVT is ECO_VT_SHARE percent of the cells; none with under ECO_VT_SLACK ps goes.
# cells on a path that then misses the setup margin go back to SLVT.
if {$::env(ECO_VT_SHARE) ne ""} {
    set cells 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
        incr cells
        if {![string match *_ASAP7_75t_SL $master]} continue
        if {[$inst isDoNotTouch] || [string match clkbuf* [$inst getName]]} continue
        set lvt [[ord::get_db] findMaster "[string range $master 0 end-2]L"]
        if {$lvt eq "NULL"} continue
        set worst 1.0
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set slack [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$pin getMTerm] getName]"] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst * 1e12 >= $::env(ECO_VT_SLACK)} {
            lappend slvt [list $worst $inst $master $lvt]
        }
    }
    set share 0
    foreach inst [$block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr share
        }
    }
    set excess [expr {$share - int($::env(ECO_VT_SHARE) / 100.0 * $cells)}]
    set swapped [dict create]
    foreach entry [lsort -real -decreasing -index 0 $slvt] {
        if {[dict size $swapped] >= $excess} break
        lassign $entry worst inst master lvt
        dict set swapped $inst $master
        $inst swapMaster $lvt
    }
    set kept [dict size $swapped]
    for {set pass 0} {$pass < 50} {incr pass} {
        if {[sta::worst_slack_cmd max] * 1e12 >= $::env(ECO_SETUP_MARGIN)} break
        set back 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]] {
            foreach point [get_property $path points] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
                if {![dict exists $swapped $inst]} continue
                $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $inst]]
                dict unset swapped $inst
                incr back
            }
        }
        if {!$back} break
    }
    puts "eco: [dict size $swapped] SLVT cells went to LVT ([expr {$kept - [dict size $swapped]}] taken back), [format %.1f [expr {100.0 * ($share - [dict size $swapped]) / $cells}]]% SLVT, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    report_stage eco_vt
}

save_stage eco
