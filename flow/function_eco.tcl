source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_held.tcl
set ::clock_tree_built 1
load_design $::env(FUNCTION_START)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set patch $results/function

# cells and nets of the patch
set new_cells {}
set touched [dict create]

proc eco_cell {name master} {
    global block db new_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "function: no cell $master"
    }
    lappend new_cells [odb::dbInst_create $block $cell $name]
}

proc eco_net {name} {
    global block touched
    dict set touched $name [odb::dbNet_create $block $name]
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "function: no net $name"
    }
    return $net
}

proc eco_connect {instance pin name} {
    global block touched
    set net [find_net $name]
    [[$block findInst $instance] findITerm $pin] connect $net
    dict set touched $name $net
}

# an endpoint leaves its old net, whose driver may then be dead
set endpoints {}
set left {}
set old_nets [dict create]
proc eco_reconnect {instance pin name} {
    global block touched endpoints left old_nets
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "function: no instance $instance"
    }
    # a kept cell, such as a port buffer, keeps its mark
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept_net
        dict set touched [$old getName] $old
        lappend left $old
        dict set old_nets "$instance/$pin" [$old getName]
    }
    set net [find_net $name]
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $name $net
    lappend endpoints "$instance/$pin"
}

# an output port keeps its net and its buffer, whose input takes the new function
proc eco_port {port name} {
    global block touched endpoints left
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        eco_reconnect [$buffer getName] A $name
        return
    }
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    lappend left $old
    set net [find_net $name]
    $bterm connect $net
    $net setDoNotTouch 1
    dict set touched $name $net
    lappend endpoints $port
}

# a metal-only change keeps every cell and the fill in place
set metal_only $::env(FUNCTION_METAL_ONLY)
if {!$metal_only} {
    remove_fillers
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental
source $patch/patch.tcl
puts "function: [llength $new_cells] cells added, [llength $endpoints] endpoints reconnected"

# dead gates
# a gate whose outputs no longer reach a pin or a port goes, and so may the gates in front of it
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    if {!$outputs} {
        return 0
    }
    # registers, clock gates and ties stay
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
        return 0
    }
    return 1
}

# a metal-only change cannot remove a cell: dead gates stay in place, driving nothing, and are listed
set removed {}
set dead_places [dict create]
if {$metal_only} {
    set dead_kept {}
    foreach net $left {
        if {[catch {$net getName}]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dead [$driver getInst]]} {
            lappend dead_kept "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
        }
    }
    set file [open $patch/dead_kept.txt w]
    puts $file [join [lsort -unique $dead_kept] \n]
    close $file
    puts "function: [llength [lsort -unique $dead_kept]] dead cells kept in place"
    set left {}
}
while {[llength $left]} {
    set net [lindex $left 0]
    set left [lrange $left 1 end]
    if {[catch {$net getName}]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![dead $inst]} continue
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    dict set dead_places [$net getName] [$inst getLocation]
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        dict set touched [$other getName] $other
        if {[$iterm isInputSignal]} {
            lappend left $other
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}
set file [open $patch/removed.txt w]
puts $file [join $removed \n]
close $file
puts "function: [llength $removed] dead cells removed"

# nets left with no pin lose their wires with the net
dict for {name net} $touched {
    if {[catch {$net getITerms} iterms]} {
        dict unset touched $name
        continue
    }
    if {[llength $iterms] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
global_connect

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares
# each new cell's function goes onto the nearest free spare of the same function (the cell's name without its drive
# and flavour) within FUNCTION_SPARE_REACH um, whose pins take the new cell's nets and leave their tie net, and the new
# cell goes. a cell with no such spare stays a new cell, which a metal-only change cannot have
proc function_of {master} {
    regsub {x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} $master "" kind
    return $kind
}
set spare_reach [expr {$::env(FUNCTION_SPARE_REACH) * [$block getDbUnitsPerMicron]}]
if {$metal_only || $::env(FUNCTION_SPARES)} {
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            dict lappend free [function_of $master] $inst
        }
    }
    set new_names [dict create]
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
    }

    # a spare is taken only where every register keeps a free spare of its kind within the plan's reach, and each
    # register that late fixes are likeliest to touch within the nearer reach, so the layout stays ready for the next fix
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CHECK_SPARE_REACH) * $unit}]
    set hot_reach [expr {$::env(CHECK_SPARE_HOT_REACH) * $unit}]
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $::env(SPARE_REGISTER_CELLS) [[$inst getMaster] getName]] || [string match "$::env(SPARE_PREFIX)*" $name]} {
            continue
        }
        set hot 0
        foreach pattern $::env(SPARE_HOT) {
            if {[string match $pattern $name]} {
                set hot 1
                break
            }
        }
        lappend registers [list {*}[centre $inst] $hot]
    }
    proc keeps_reach {others} {
        upvar registers registers reach reach hot_reach hot_reach
        set centres {}
        foreach spare $others {
            lappend centres [centre $spare]
        }
        foreach register $registers {
            lassign $register x y hot
            set limit [expr {$hot ? $hot_reach : $reach}]
            set near 0
            foreach point $centres {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                return 0
            }
        }
        return 1
    }
    set refused 0

    # a cell whose every neighbour is new waits for a later pass, when some of them may stand on spares
    set mapped {}
    set kept {}
    set waiting $new_cells
    for {set pass 0} {$pass < 4 && [llength $waiting]} {incr pass} {
        set cells $waiting
        set waiting {}
        foreach inst $cells {
            set kind [function_of [[$inst getMaster] getName]]
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $new_names [$neighbour getName]] || ![$neighbour isPlaced]} continue
                    lassign [centre $neighbour] x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
            set best ""
            if {$count && [dict exists $free $kind]} {
                set x [expr {$xs / $count}]
                set y [expr {$ys / $count}]
                set candidates {}
                foreach spare [dict get $free $kind] {
                    lassign [centre $spare] sx sy
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$distance <= $spare_reach} {
                        lappend candidates [list $distance $spare]
                    }
                }
                foreach candidate [lsort -real -index 0 $candidates] {
                    lassign $candidate distance spare
                    if {[keeps_reach [lsearch -all -inline -not -exact [dict get $free $kind] $spare]]} {
                        set best $spare
                        set best_distance $distance
                        break
                    }
                    incr refused
                }
            }
            if {$best eq ""} {
                if {!$count && $pass < 3} {
                    lappend waiting $inst
                    continue
                }
                if {$metal_only} {
                    error "function: no free spare $kind within reach of [$inst getName]"
                }
                lappend kept $inst
                continue
            }
            dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
            $best setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set target [$best findITerm [[$iterm getMTerm] getName]]
                if {$target eq "NULL"} {
                    error "function: spare [$best getName] has no pin [[$iterm getMTerm] getName]"
                }
                set old [$target getNet]
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                    $target disconnect
                    $old setDoNotTouch 1
                    dict set touched [$old getName] $old
                }
                $iterm disconnect
                $target connect $net
                dict set touched [$net getName] $net
            }
            $best setDoNotTouch 1
            lappend mapped [format "%s %s %s %.1f" [$inst getName] [[$inst getMaster] getName] [$best getName] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
            odb::dbInst_destroy $inst
        }
    }
    set file [open $patch/spares_used.txt w]
    puts $file [join $mapped \n]
    close $file
    puts "function: [llength $mapped] new cells put onto spares, [llength $kept] added, $refused spares passed over to keep the reach"
    set new_cells $kept
}

# placement
# each new cell starts at the middle of the cells that it connects, and is then legalized into free sites with
# every start cell locked, so that none moves

set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_names [$neighbour getName]] && $pass == 0} continue
                if {![$neighbour isPlaced] && ![dict exists $new_names [$neighbour getName]]} continue
                lassign [centre $neighbour] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        }
    }
}

# a new cell that drives an endpoint in place of a removed cell can start where that cell stood, whose pins the removed
# wires leave free (PIN_REACH_TAKEOVER = 1)
if {[info exists ::env(PIN_REACH_TAKEOVER)] && $::env(PIN_REACH_TAKEOVER)} {
    set taken 0
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
                if {[dict exists $old_nets $key] && [dict exists $dead_places [dict get $old_nets $key]]} {
                    $inst setLocation {*}[dict get $dead_places [dict get $old_nets $key]]
                    incr taken
                    break
                }
            }
        }
    }
    puts "function: $taken new cells start where a removed cell stood"
}
if {[llength $new_cells]} {
    place_only $new_names
}
check_placement -verbose

# routing
# the patch's nets, the reconnected ones and those of the removed cells are routed again; the rest keep their wires,
# held while the detailed router runs (flow/route_held.tcl)
puts "function: [dict size $touched] nets routed again"
lassign [route_patch touched $new_names $reports/function] tries released
puts "function: routed in $tries tries, [llength $released] held nets released"
set file [open $patch/released.txt w]
puts $file [join $released \n]
close $file

set file [open $patch/placed.txt w]
foreach inst $new_cells {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
set file [open $patch/rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
save_stage function_patch
