source $::env(FLOW_DIR)/load.tcl
load_design $results/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# clock gate sizes
# a gate drives the whole tree below it, and the single-drive cell that synthesis maps costs a buffer level and about
# 40 ps at SS. gates on the clock itself take CTS_FIRST_GATE_CELL, gates behind another gate CTS_GATE_CELL.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set behind [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    $inst swapMaster [[ord::get_db] findMaster [expr {$behind ? $::env(CTS_GATE_CELL) : $::env(CTS_FIRST_GATE_CELL)}]]
}
detailed_placement

# macro clock pins
# the tree builder would give the macros a tree of their own, balanced apart from the registers that they talk to.
# their clock pins leave the net for the build, and each macro then gets a buffer of its own beside its pins, driven
# from a level of its gate's tree just above the nearest register leaf, so it is clocked with those registers.
set macro_pins [dict create]
set partition_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $::env(CTS_PARTITIONS)} {
        set pin [$inst findITerm $::env(CTS_PARTITION_CLOCK)]
        lappend partition_pins $pin
        $pin disconnect
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "CLOCK" && ![string match *clk* [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        dict lappend macro_pins [$inst getName] [list $pin [$net getName]]
        $pin disconnect
    }
}

# at the top the register tree is built from the tap at the die centre, which the trunk below feeds: the port's pin
# stands at the centre while the tree is built, and goes back to its place on the edge afterwards
if {[llength $partition_pins]} {
    set port_pin [lindex [[$block findBTerm $::env(CTS_TRUNK_PORT)] getBPins] 0]
    set port_box [lindex [$port_pin getBoxes] 0]
    set edge_box [list [$port_box getTechLayer] [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_destroy $port_box
    odb::dbBox_create $port_pin [lindex $edge_box 0] $centre_x $centre_y \
        [expr {$centre_x + [lindex $edge_box 3] - [lindex $edge_box 1]}] [expr {$centre_y + [lindex $edge_box 4] - [lindex $edge_box 2]}]
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -no_inverters \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr $::env(CTS_NDR) {*}$::env(CTS_OPTIONS)

# nets below a clock net through tree buffers, down to the next gate or register
proc tree_nets {net} {
    set nets [list $net]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}
proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set halo $::env(FP_MACRO_HALO)
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [pin_centre [lindex $pins 0 0]] x y
    set best ""
    set best_distance 0
    foreach net [tree_nets [$block findNet [lindex $pins 0 1]]] {
        set registers 0
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers} continue
        set driver [$net getFirstOutput]
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    # the net CTS_MACRO_LEVELS tree levels above the nearest leaf, or the gate's own net where the tree is shallower
    set source [$block findNet [lindex $pins 0 1]]
    set driver $best
    for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set source [[[$driver getInst] findITerm A] getNet]
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} {
            set driver ""
        }
    }
    set loads {}
    foreach entry $pins {
        set pin [lindex $entry 0]
        $pin connect $source
        lappend loads [get_pins "[get_full_name [get_cells $name]]/[[$pin getMTerm] getName]"]
    }
    # the buffer stands beside the macro's pins. a feeder further away than CTS_MACRO_REACH gets a repeater halfway,
    # since the wire's slew at the macro pin otherwise reached 140 ps at the top
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set location [list [expr {$edge / double($dbu) + $side * ($halo + 1.0)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads -location $location \
        -buffer_name clkbuf_macro -net_name clknet_macro]
    set feeder [$source getFirstOutput]
    if {$feeder eq "NULL"} continue
    lassign [pin_centre $feeder] fx fy
    set fx [expr {$fx / double($dbu)}]
    set fy [expr {$fy / double($dbu)}]
    lassign $location bx by
    if {abs($fx - $bx) + abs($fy - $by) > $::env(CTS_MACRO_REACH)} {
        insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins "[get_full_name $buffer]/A"] \
            -location [list [expr {($fx + $bx) / 2}] [expr {($fy + $by) / 2}]] -buffer_name clkbuf_macro -net_name clknet_macro
    }
}

# gate groups
# the tree builder hangs the first-level gates at different depths, so a gate near the root and its registers can be
# clocked 100 ps before a macro behind a deep gate. each first-level gate, and each set of ungated registers on one
# driver, is a group. a group whose sinks all arrive early takes delay cells on its clock input, as many as fit below
# the latest sink, until its earliest sink is within CTS_GROUP_SPREAD of the latest.
proc sinks_below {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks_below [$output getNet]]
                }
            }
        } elseif {[regexp {^(SDFH|DFF)} $master] || [[$inst getMaster] isBlock]} {
            lappend found [sta_pin $pin]
        }
    }
    return $found
}
proc sta_pin {pin} {
    string cat [get_full_name [get_cells [[$pin getInst] getName]]] / [[$pin getMTerm] getName]
}
# whether a clock pin is reached through another gate, past the tree's buffers
proc gated {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
estimate_parasitics -placement
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set clock [$inst findITerm CLK]
        if {[gated $clock] || [clock_root $clock] ne $::env(CTS_GROUP_CLOCK)} continue
        set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
            dict set groups [$inst getName] [list [list [sta_pin $clock]] $sinks]
        }
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set clock [$inst findITerm CLK]
        if {[gated $clock] || [clock_root $clock] ne $::env(CTS_GROUP_CLOCK)} continue
        if {[[$clock getNet] getFirstOutput] eq "NULL"} continue
        set driver [[[$clock getNet] getFirstOutput] getInst]
        set loads [expr {[dict exists $groups [$driver getName]] ? [lindex [dict get $groups [$driver getName]] 0] : {}}]
        lappend loads [sta_pin $clock]
        dict set groups [$driver getName] [list $loads $loads]
    }
}
proc arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}
set latest 0.0
dict for {name group} $groups {
    foreach sink [lindex $group 1] {
        set latest [expr {max($latest, [arrival $sink])}]
    }
}
set step $::env(CTS_GROUP_STEP)
dict for {name group} $groups {
    lassign $group loads sinks
    set arrivals [lsort -real [lmap sink $sinks { arrival $sink }]]
    set room [expr {$latest - [lindex $arrivals end]}]
    set short [expr {$latest - $::env(CTS_GROUP_SPREAD) - [lindex $arrivals 0]}]
    set cells [expr {int(floor(min($room, $short + $step / 2.0) / $step))}]
    if {$cells <= 0} continue
    puts [format "clock group %s: %d sinks at %.1f to %.1f, %d delay cells" $name [llength $sinks] [lindex $arrivals 0] \
        [lindex $arrivals end] $cells]
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins [get_pins $loads] -buffer_name clkbuf_group \
            -net_name clknet_group
    }
}

# clock trunk
# at the top the tree above is built for the top's own registers alone. a trunk then carries the clock from the port
# to a tap at the die centre, from which equal branches run to the partitions' clock pins and the centre branch feeds
# the register tree. the centre branch takes delay cells until the top's registers are clocked with the partitions'.
if {[llength $partition_pins]} {
    odb::dbBox_destroy [lindex [$port_pin getBoxes] 0]
    odb::dbBox_create $port_pin {*}$edge_box
    set port_net [[$block findBTerm $::env(CTS_TRUNK_PORT)] getNet]

    # repeaters that the tree builder put on the port's wire go, and the tree's root is fed from the tap
    set net $port_net
    set repeaters {}
    while {[llength [set loads [lmap pin [$net getITerms] { if {[$pin getIoType] eq "INPUT"} { set pin } else continue }]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend repeaters $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {![llength $repeaters]} {
        error "cts: the tree of $::env(CTS_TRUNK_PORT) has no root buffer"
    }
    set root_pin [[lindex $repeaters end] findITerm A]
    foreach inst [lrange $repeaters 0 end-1] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    $root_pin disconnect
    $root_pin connect $port_net
    foreach pin $partition_pins {
        $pin connect $port_net
    }

    # trunk from the port to the tap, on M7 up to the channel between the western partitions and on M6 along it
    set centre_x [expr {$centre_x / double($dbu)}]
    set centre_y [expr {$centre_y / double($dbu)}]
    set port_x [expr {([lindex $edge_box 1] + [lindex $edge_box 3]) / 2.0 / $dbu}]
    set points [list [list $port_x $centre_y]]
    set stages [expr {int(ceil(($centre_x - $port_x) / $::env(CTS_TRUNK_STEP)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend points [list [expr {$port_x + ($centre_x - $port_x) * $stage / double($stages)}] $centre_y]
    }
    set net $port_net
    foreach point $points {
        set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net [get_nets [$net getName]] -location $point \
            -buffer_name clkbuf_trunk -net_name clknet_trunk]
        set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    }

    # equal branches: one buffer halfway to each side drives the two partitions' clock pins there
    foreach side {-1 1} {
        set pins {}
        foreach pin $partition_pins {
            lassign [pin_centre $pin] x y
            if {($x / double($dbu) - $centre_x) * $side > 0} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} continue
        lassign [pin_centre [lindex $pins 0]] x y
        set reach [expr {abs($x / double($dbu) - $centre_x)}]
        insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) \
            -load_pins [lmap pin $pins { get_pins "[get_full_name [get_cells [[$pin getInst] getName]]]/[[$pin getMTerm] getName]" }] \
            -location [list [expr {$centre_x + $side * $reach / 2.0}] $centre_y] -buffer_name clkbuf_branch -net_name clknet_branch
    }
    set root_name "[get_full_name [get_cells [[$root_pin getInst] getName]]]/[[$root_pin getMTerm] getName]"

    # the partitions' own tree delays, from the early and late tables at the slow corner and the smallest slew
    set file [open $::env(CTS_PARTITION_LIB)]
    set text [read $file]
    close $file
    set inside {}
    foreach kind {min max} {
        regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)," $text -> value
        lappend inside $value
    }

    # delay cells on the centre branch, or on every partition branch, until the middle of the top's sinks (registers
    # and macro clock pins) meets the middle of the partitions' within a stage. the whole tree's skew is then the
    # larger of the two spreads
    set sinks [lmap pin [get_pins -hierarchical */CLK] {
        if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[clock_root [sta::sta_to_db_pin $pin]] ne $::env(CTS_TRUNK_PORT)} continue
        set pin
    }]
    dict for {name pins} $macro_pins {
        foreach entry $pins {
            lappend sinks [get_pins "[get_full_name [get_cells $name]]/[[[lindex $entry 0] getMTerm] getName]"]
        }
    }
    set partition_names [lmap pin $partition_pins {
        string cat [get_full_name [get_cells [[$pin getInst] getName]]] / [[$pin getMTerm] getName]
    }]
    for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set arrivals [lsort -real [lmap pin $sinks { get_property $pin arrival_max_rise }]]
        set top_first [lindex $arrivals 0]
        set top_last [lindex $arrivals end]
        set arrivals [lsort -real [lmap name $partition_names { get_property [get_pins $name] arrival_max_rise }]]
        set partition_first [expr {[lindex $arrivals 0] + [lindex $inside 0]}]
        set partition_last [expr {[lindex $arrivals end] + [lindex $inside 1]}]
        puts [format "trunk balance %d: top sinks %.1f to %.1f, partition registers %.1f to %.1f" $round $top_first \
            $top_last $partition_first $partition_last]
        set gap [expr {($partition_first + $partition_last - $top_first - $top_last) / 2.0}]
        if {abs($gap) < $::env(CTS_BALANCE_STEP) / 2.0} break
        if {$gap > 0} {
            insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -load_pins [get_pins $root_name] -buffer_name clkbuf_delay \
                -net_name clknet_delay
        } else {
            foreach name $partition_names {
                insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -load_pins [get_pins $name] -buffer_name clkbuf_delay \
                    -net_name clknet_delay
            }
        }
    }
}

# clearance from macros
# the rows beside a macro are fed from one side only, and a tree buffer there drew the partition's worst drop (0.44% at
# full load, 1.6 um from a macro). tree buffers within CTS_MACRO_CLEARANCE of a macro move out to that distance; the
# buffers at macro clock pins stay.
set clearance [expr {round($::env(CTS_MACRO_CLEARANCE) * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_macro* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        set left [expr {[$macro xMin] - $clearance}]
        set right [expr {[$macro xMax] + $clearance}]
        set bottom [expr {[$macro yMin] - $clearance}]
        set top [expr {[$macro yMax] + $clearance}]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
        set moves [list [list [expr {$left - [$box xMax]}] 0] [list [expr {$right - [$box xMin]}] 0] \
            [list 0 [expr {$bottom - [$box yMax]}]] [list 0 [expr {$top - [$box yMin]}]]]
        set best [lindex [lsort -integer -index 2 [lmap move $moves {
            lassign $move dx dy
            list $dx $dy [expr {abs($dx) + abs($dy)}]
        }]] 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]
        incr moved
        break
    }
}
puts "cts: $moved tree buffers moved clear of the macros"
detailed_placement

# timing after the tree
# the constraints are read again with the tree built, so the clocks are propagated and the port budgets count from the
# mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage cts_built

repair_design
# hold repair can size cells on late paths, so setup is repaired again after it
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts
