# routes only the nets that an ECO touched. the detailed router also rewires nets beside the ones that it routes, so
# every other routed signal net is held for the run: its wire is taken off the net and its shapes are copied into
# special wiring, which the router keeps and avoids; after the run each held net gets its own wire back unchanged.

# the shapes of a routed wire: segments and vias from its paths, patches from its opcodes
proc held_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $item]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    # a patch (RECT) lies on the path's layer, placed from the last point
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            4 - 5 {
                lassign [$decoder getPoint] x y
            }
            8 {
                lassign [$decoder getRect] x1 y1 x2 y2
                lappend shapes [list rect [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# takes every routed signal net's wire off, except those named, and leaves its shapes as special wiring
proc hold_wires {routed} {
    set block [ord::get_db_block]
    set held {}
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [held_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            incr count
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "held: [expr {[llength $held] / 2}] nets, $count shapes"
    return $held
}

# gives each held net its own wire back
proc release_wires {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# legalizes the cells named in movable into free sites with every other placed cell locked, so that none moves
proc place_only {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} {
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# the violations of a router report: nets and box in microns
proc route_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
        set nets {}
        foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend nets $name
        }
        lappend found [list $nets $x1 $y1 $x2 $y2]
    }
    return $found
}

# the movable cells within reach of a violation: those on its nets, else the nearest one
proc near_movable {movable nets x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {$::env(PIN_REACH_MOVE) * $unit}]
    set x1 [expr {round($x1 * $unit)}]
    set y1 [expr {round($y1 * $unit)}]
    set x2 [expr {round($x2 * $unit)}]
    set y2 [expr {round($y2 * $unit)}]
    set on {}
    set nearest {}
    set best {}
    dict for {name flag} $movable {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
        if {$dx > $reach || $dy > $reach} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] >= 0} {
                lappend on $name
                break
            }
        }
        if {$best eq "" || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set nearest [list $name]
        }
    }
    return [expr {[llength $on] ? $on : $nearest}]
}

# routes the nets of the dict named by touched_var (name to net), whose wires go, with every other wire held, inside a
# global_route -start_incremental that the caller opened. a movable cell can lie under held wires that leave one of
# its pins no way in, which the router finds at its start (DRT-0073, the pins named in DRT-0074/0073), or so close to
# them that the router leaves violations beside it. such a cell gets another site: a placement blockage over the row
# around its site (wider, and over the rows beside it, each time that the cell has to move again), and the legalizer
# moves it, every other cell locked; its nets join the routed ones, and all are routed again from the start. a
# violation with no movable cell in reach releases the held nets that it names, which are then routed too. the
# blockages go at the end. returns the count of tries and the released nets.
proc route_patch {touched_var movable report} {
    upvar $touched_var touched
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set drc $report.drc.rpt
    set blockages {}
    set released {}
    set moves [dict create]
    destroy_wires $touched
    global_route -end_incremental -congestion_report_file $report.congestion.rpt
    for {set try 1} {1} {incr try} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set held [hold_wires $touched]
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]
        set log [utl::teeStringEnd]
        set move [dict create]
        set free [dict create]
        if {$failed} {
            if {![string match *DRT-0073* $message]} {
                error "route_patch: routing failed: $message"
            }
            foreach {line name} [regexp -all -inline {No access point for ([^ /]+)/} $log] {
                if {![dict exists $movable $name]} {
                    error "route_patch: fixed cell $name has a pin without a way in"
                }
                dict set move $name "a pin without a way in"
            }
        } elseif {[regexp {DRT-9910} $log]} {
            foreach violation [route_violations $drc] {
                lassign $violation nets x1 y1 x2 y2
                set cells [near_movable $movable $nets $x1 $y1 $x2 $y2]
                # a cell that has moved twice stays, and the held nets of its violation are routed again instead
                set settled 0
                foreach name $cells {
                    if {[dict exists $moves $name] && [dict get $moves $name] >= 2} {
                        set settled 1
                    } else {
                        dict set move $name "a violation at $x1 $y1"
                    }
                }
                if {[llength $cells] == 0 || $settled} {
                    foreach name $nets {
                        if {![dict exists $touched $name]} {
                            dict set free $name 1
                        }
                    }
                }
            }
        } else {
            break
        }
        release_wires $held
        if {([dict size $move] == 0 && [dict size $free] == 0) || $try >= $::env(PIN_REACH_TRIES)} {
            error "route_patch: the route does not close after $try tries"
        }
        global_route -start_incremental
        dict for {name reason} $move {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            dict incr moves $name
            set times [dict get $moves $name]
            set margin [expr {$::env(PIN_REACH_MOVE) * $times * $unit}]
            set rows [expr {($times - 1) * ([$box yMax] - [$box yMin])}]
            lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $rows}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $rows}]]
            puts "route_patch: try $try, $name ([[$inst getMaster] getName]) at [$inst getLocation] has $reason, moved"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name flag} $free {
            puts "route_patch: try $try, held net $name released"
            dict set touched $name [$block findNet $name]
            lappend released $name
        }
        place_only $movable
        destroy_wires $touched
        global_route -end_incremental -congestion_report_file $report.congestion.rpt
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    if {[check_antennas -report_file $report.antenna.rpt] > 0} {
        repair_antennas -jumper_only
        detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    }
    release_wires $held
    check_placement -verbose
    return [list $try $released]
}
