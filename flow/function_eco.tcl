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
proc eco_reconnect {instance pin name} {
    global block touched endpoints left
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "function: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        lappend left $old
    }
    set net [find_net $name]
    $iterm connect $net
    dict set touched $name $net
    lappend endpoints "$instance/$pin"
}

proc eco_port {port name} {
    global block touched endpoints left
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    dict set touched [$old getName] $old
    lappend left $old
    set net [find_net $name]
    $bterm connect $net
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
# in a metal-only change each new cell's function goes onto the nearest free spare of the same function (the cell's
# name without its drive and flavour), whose pins take the new cell's nets and leave their tie net. the new cell goes,
# so no cell is added, moved or removed
proc function_of {master} {
    regsub {x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} $master "" kind
    return $kind
}
if {$metal_only} {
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
    set mapped {}
    foreach inst $new_cells {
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
        if {!$count || ![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
            error "function: no free spare $kind within reach of [$inst getName]"
        }
        set x [expr {$xs / $count}]
        set y [expr {$ys / $count}]
        set best ""
        foreach spare [dict get $free $kind] {
            lassign [centre $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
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
    set file [open $patch/spares_used.txt w]
    puts $file [join $mapped \n]
    close $file
    puts "function: [llength $mapped] new cells put onto spares"
    set new_cells {}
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
