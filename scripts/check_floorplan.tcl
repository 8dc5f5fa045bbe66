source $::env(FLOW_DIR)/load.tcl
load_design $results/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

# the specification's targets
# the partition's utilization is met within 2.5 points, which is what repair and hold buffers move it by.
set targets {
    pme_part {
        utilization 54.0 tolerance 2.5
        chains {clk 8} max_chain 1500
        signal_layer M6 supply_layer M6 supply_pins M6
        pins {* right}
    }
    pme_top {
        chains {clk 3 reg_clk 1} max_chain 1500
        signal_layer M7 supply_layer M9
        pins {s_axis_* left m_match_* right reg_* bottom_centre tck bottom_centre tms bottom_centre tdi bottom_centre
              tdo bottom_centre trst_n bottom_centre test_mode bottom_centre scan_en bottom_centre scan_in* bottom_centre
              scan_out* bottom_centre rst_n bottom_centre clk southwest}
        partitions {southwest R0 northwest MX southeast MY northeast R180}
        channel 12.0
    }
}
set target [dict get $targets $design]

# settings against the targets
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target signal_layer]} {
    fault "settings: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not [dict get $target signal_layer]"
}
if {[llength $::env(SCAN_CHAIN_CLOCKS)] != [tcl::mathop::+ {*}[dict values [dict get $target chains]]]} {
    fault "settings: SCAN_CHAIN_CLOCKS names [llength $::env(SCAN_CHAIN_CLOCKS)] chains"
}
if {$::env(SCAN_MAX_LENGTH) > [dict get $target max_chain]} {
    fault "settings: SCAN_MAX_LENGTH is over [dict get $target max_chain]"
}
if {[dict exists $target utilization] && abs(100.0 * $::env(FP_UTILIZATION) - [dict get $target utilization]) > 0.01} {
    fault "settings: FP_UTILIZATION is $::env(FP_UTILIZATION)"
}
if {[dict exists $target supply_pins] && $::env(PDN_PIN_LAYER) ne [dict get $target supply_pins]} {
    fault "settings: supply pins on $::env(PDN_PIN_LAYER)"
}
if {[dict exists $target channel] && $::env(FP_PARTITION_CHANNEL) > [dict get $target channel]} {
    fault "settings: FP_PARTITION_CHANNEL is $::env(FP_PARTITION_CHANNEL)"
}

# utilization: cells, taps and macros over the core
if {[dict exists $target utilization]} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set wanted [dict get $target utilization]
    set tolerance [dict get $target tolerance]
    if {abs($utilization - $wanted) > $tolerance} {
        fault [format "utilization %.1f%%, outside %.1f +- %.1f%%" $utilization $wanted $tolerance]
    }
    puts [format "utilization %.1f%% (target %.1f +- %.1f)" $utilization $wanted $tolerance]
}

# macros: their pin edge, orientation and keep-outs
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {0 0 0}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} continue
        lset sums 0 [expr {[lindex $sums 0] + $x}]
        lset sums 1 [expr {[lindex $sums 1] + $y}]
        lset sums 2 [expr {[lindex $sums 2] + 1}]
    }
    set x [expr {[lindex $sums 0] / double([lindex $sums 2])}]
    set y [expr {[lindex $sums 1] / double([lindex $sums 2])}]
    set distances [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}
proc strip {box side depth} {
    set depth [expr {int($depth * $::dbu)}]
    switch $side {
        left { list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] }
        right { list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] }
        bottom { list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin] }
        top { list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}] }
    }
}
proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}
proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set halo [expr {int($::env(FP_MACRO_HALO) * $dbu)}]
set channel [expr {$design eq "pme_part" ? $::env(FP_ENGINE_CHANNEL) / 2.0 : $::env(FP_LOGIC_CHANNEL)}]
set blockages [lmap blockage [$block getBlockages] { box_list [$blockage getBBox] }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set side [pin_edge $inst]
    set front [strip $box $side $channel]
    lassign $front fxl fyl fxh fyh
    if {$fxl < [$die xMin] || $fyl < [$die yMin] || $fxh > [$die xMax] || $fyh > [$die yMax]} {
        fault "macro $name: its pins ($side) face the die edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} {
            fault "macro $name: its pins ($side) face [$other getName] within $channel um"
        }
    }
    if {![string match *R90* [$inst getOrient]] && $side in {top bottom}} {
        fault "macro $name: pins on a horizontal edge in [$inst getOrient]"
    }
    if {$design eq "pme_part"} {
        if {[$inst getOrient] ni {R0 MY}} {
            fault "macro $name: orientation [$inst getOrient]"
        }
        set found 0
        foreach blockage $blockages {
            if {[overlaps $blockage [strip $box $side [expr {$::env(FP_MACRO_HALO) + 0.01}]]] ||
                [overlaps $blockage [strip $box $side [expr {$::env(FP_MACRO_HALO) + $::env(FP_PIN_CHANNEL)}]]]} {
                set found 1
            }
        }
        if {!$found} {
            fault "macro $name: no channel kept at its pins"
        }
    }
}
if {$design eq "pme_part"} {
    set window [lindex [lmap inst $macros { if {[[$inst getMaster] getName] eq $::env(FP_WINDOW_MACRO)} { set inst } else continue }] 0]
    if {[pin_edge $window] ne "right"} {
        fault "window: its pins face [pin_edge $window], not the centre-facing edge"
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [box_list [$inst getBBox]]
    foreach macro $macros {
        lassign [box_list [$macro getBBox]] xl yl xh yh
        if {[overlaps $cell [list [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]]]} {
            incr kept
            if {$kept <= 10} {
                fault "keep-out: [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
if {$kept > 10} {
    fault "keep-out: [expr {$kept - 10}] more cells within halos"
}

# pins: each port on its side; a partition's groups each hold one stretch of the edge
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set rules [dict get $target pins]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set side [side_of $bterm]
    set box [$bterm getBBox]
    switch $want {
        "" { fault "pin $name: no side in the specification" }
        bottom_centre {
            set lower [expr {$::env(FP_PARTITION_WIDTH) * $dbu}]
            set upper [expr {[$die xMax] - $lower}]
            if {$side ne "bottom" || [$box xMin] < $lower || [$box xMax] > $upper} {
                fault "pin $name: on the $side edge, not the south edge of the centre region"
            }
        }
        southwest {
            if {$side ni {left bottom} || [$box xMin] > 20 * $dbu && [$box yMin] > 20 * $dbu} {
                fault "pin $name: not at the southwest corner"
            }
        }
        default {
            if {$side ne $want} {
                fault "pin $name: on the $side edge, not $want"
            }
        }
    }
}
if {$design eq "pme_part"} {
    set spans {}
    foreach group $::env(PIN_GROUPS) {
        set low inf
        set high -inf
        foreach bterm [$block getBTerms] {
            foreach pattern $::env(PIN_GROUP_$group) {
                if {[string match $pattern [$bterm getName]]} {
                    set box [$bterm getBBox]
                    set low [expr {min($low, [$box yMin])}]
                    set high [expr {max($high, [$box yMax])}]
                }
            }
        }
        lappend spans [list $group $low $high]
    }
    foreach first [lrange $spans 0 end-1] second [lrange $spans 1 end] {
        if {[lindex $first 1] < [lindex $second 2]} {
            fault "pins: group [lindex $first 0] does not lie wholly north of [lindex $second 0]"
        }
    }
}

# partitions at the top: orientation by corner
if {[dict exists $target partitions]} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "pme_part"} continue
        set box [$inst getBBox]
        set corner [expr {[$box yMin] + [$box yMax] < [$die yMax] ? "south" : "north"}][expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}]
        if {[$inst getOrient] ne [dict get $target partitions $corner]} {
            fault "partition [$inst getName]: [$inst getOrient] in the $corner corner"
        }
    }
}

# channels between partitions
# two partitions that face each other with no other macro between them form a channel, measured between their
# outlines. the gap between the western and eastern partitions holds the banks, so it is the centre region instead.
if {[dict exists $target channel]} {
    set limit [dict get $target channel]
    set parts [lmap inst $macros { if {[[$inst getMaster] getName] eq $::env(FP_PARTITION_MACRO)} { set inst } else continue }]
    set channels 0
    foreach first $parts {
        foreach second [lrange $parts [expr {[lsearch $parts $first] + 1}] end] {
            lassign [box_list [$first getBBox]] axl ayl axh ayh
            lassign [box_list [$second getBBox]] bxl byl bxh byh
            if {$axl < $bxh && $bxl < $axh} {
                set gap [list [expr {max($axl, $bxl)}] [expr {min($ayh, $byh)}] [expr {min($axh, $bxh)}] [expr {max($ayl, $byl)}]]
                set width [expr {[lindex $gap 3] - [lindex $gap 1]}]
                set place [expr {$axl + $axh < [$die xMax] ? "west" : "east"}]
            } elseif {$ayl < $byh && $byl < $ayh} {
                set gap [list [expr {min($axh, $bxh)}] [expr {max($ayl, $byl)}] [expr {max($axl, $bxl)}] [expr {min($ayh, $byh)}]]
                set width [expr {[lindex $gap 2] - [lindex $gap 0]}]
                set place [expr {$ayl + $ayh < [$die yMax] ? "south" : "north"}]
            } else {
                continue
            }
            set names "[$first getName] and [$second getName]"
            set between [lmap inst $macros { if {$inst ni [list $first $second] && [overlaps $gap [box_list [$inst getBBox]]]} { set inst } else continue }]
            if {[llength $between]} {
                puts [format "centre region %s, %s: %.3f um, %d macros between" $place $names [um $width] [llength $between]]
                continue
            }
            incr channels
            puts [format "channel %s, %s: %.3f um (at most %.3f um)" $place $names [um $width] $limit]
            if {$width > round($limit * $dbu)} {
                fault [format "channel %s, %s: %.3f um, over %.3f um" $place $names [um $width] $limit]
            }
        }
    }
    if {!$channels} {
        fault "channels: no two partitions face each other"
    }
}

# scan chains: traced from each scan_in port to its scan_out port, through the buffers that repair adds
proc scan_loads {net} {
    set nets [list $net]
    set next ""
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    fault "scan: [$net getName] reaches two scan inputs"
                }
                set next $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    list $next $nets
}
set chained {}
set by_clock {}
for {set index 0} {$index < [llength $::env(SCAN_CHAIN_CLOCKS)]} {incr index} {
    set port [expr {$::env(SCAN_CHAIN_FIRST) + $index}]
    set bterm [$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"]
    set end [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port\]"]
    if {$bterm eq "NULL" || $end eq "NULL"} {
        fault "chain $port: no scan ports"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        set found [scan_loads $net]
        lassign $found next nets
        if {[$end getNet] in $nets} break
        if {$next eq "" || $next in $chained} {
            fault "chain $port: broken after $length flops at net [$net getName]"
            break
        }
        lappend chained $next
        lappend clocks [clock_root [$next findITerm CLK]]
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        fault "chain $port: flops of clocks $clocks"
    }
    if {$length > [dict get $target max_chain]} {
        fault "chain $port: $length flops"
    }
    if {$last ne "" && [string match $::env(SCAN_SYNC_FIRST) [$last getName]]} {
        fault "chain $port: ends on synchronizer stage [$last getName]"
    }
    dict incr by_clock [lindex $clocks 0]
    puts "chain $port: $length flops on [join $clocks]"
}
if {[lsort -stride 2 $by_clock] ne [lsort -stride 2 [dict get $target chains]]} {
    fault "chains by clock: $by_clock, not [dict get $target chains]"
}
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $inst ni $chained} {
        fault "scan flop [$inst getName] is in no chain"
    }
    if {[string match DFFHQN* $master] && [clock_root [$inst findITerm CLK]] in $::env(SCAN_CLOCKS)} {
        incr unscanned
    }
}
if {$unscanned} {
    fault "$unscanned flops of scanned clocks are no scan flops"
}

# layers: signal pins up to the signal layer, the grid up to the supply layer
set signal_level [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > ($supply ? $supply_level : $signal_level)} {
                fault "pin [$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
    if {$supply && [dict exists $target supply_pins]} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne [dict get $target supply_pins]} {
                    fault "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                fault "grid: [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

set report [open $reports/check_floorplan.rpt w]
foreach line $faults {
    puts $report $line
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
    puts [join [lrange $faults 0 40] \n]
    error "floorplan check: [llength $faults] faults, see $reports/check_floorplan.rpt"
}
puts "floorplan check: no faults"
