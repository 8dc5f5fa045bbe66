source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_held.tcl
set ::clock_tree_built 1
load_design $results/function_patch.odb
set block [ord::get_db_block]

# only the patch may change: every start cell is held, so repair sizes and buffers the new cells and their nets
set held {}
foreach inst [$block getInsts] {
    if {[string match $::env(FUNCTION_PREFIX)_* [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}

proc function_round {round setup hold slews} {
    global block reports
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
    global_route -start_incremental
    # each repair runs only on a miss, since the hold repair also pads endpoints that meet their margin narrowly
    if {$slews} {
        repair_design
    }
    if {$setup < $::env(PATCH_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN)
    }
    if {$hold < $::env(PATCH_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN)
        repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN)
    }
    # the patch's cells and those that repair added may move; every start cell stays
    set movable [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [string match $::env(FUNCTION_PREFIX)_* [$inst getName]]} {
            dict set movable [$inst getName] 1
        }
    }
    place_only $movable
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
    puts "function: timing round $round, $changed cells changed, [dict size $nets] nets routed again"
    lassign [route_patch nets $movable $reports/function_round$round] tries released
    puts "function: timing round $round routed in $tries tries, [llength $released] held nets released"
    return [dict keys $nets]
}

# rounds while the extracted layout misses a margin
foreach name {PATCH_SETUP_MARGIN PATCH_HOLD_MARGIN PATCH_ROUNDS} {
    if {![string is double -strict $::env($name)]} {
        error "function: $name is not set"
    }
}
set rerouted {}
for {set round 1} {$round <= $::env(PATCH_ROUNDS)} {incr round} {
    read_routed_parasitics function_round
    report_stage function_round$round
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slews [sta::max_slew_violation_count]
    puts "function: round $round starts at setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews pins over\
        their slew limit"
    if {$setup >= $::env(PATCH_SETUP_MARGIN) && $hold >= $::env(PATCH_HOLD_MARGIN) && !$slews} break
    # repair would add cells, which a metal-only change cannot: its misses stand for sign-off to judge
    if {$::env(FUNCTION_METAL_ONLY)} {
        puts "function: metal-only change, no repair"
        break
    }
    lappend rerouted {*}[function_round $round $setup $hold $slews]
}
set file [open $results/function/timing_rerouted.txt w]
puts $file [join [lsort -unique $rerouted] \n]
close $file

foreach inst $held {
    $inst setDoNotTouch 0
}
save_stage function
