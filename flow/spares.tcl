source $::env(FLOW_DIR)/load.tcl
load_design $results/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {round($value * $::dbu)}
}

# keep-outs: macros with their halo, and the placement blockages beside their pins
set keepouts {}
set halo [microns $::env(FP_MACRO_HALO)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_keepout {xl yl xh yh} {
    foreach box $::keepouts {
        lassign $box bxl byl bxh byh
        if {$xl < $bxh && $bxl < $xh && $yl < $byh && $byl < $yh} {
            return 1
        }
    }
    return 0
}

# rows by height, and the fixed cells (taps) in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_heights [lsort -integer [dict keys $rows]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free {y xl xh} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span sl sh
        if {$xl < $sh && $sl < $xh} {
            return 0
        }
    }
    return 1
}

# the group's cells in order, each with its kind and tie value
set cells {}
foreach {kind master count} $::env(SPARE_CELLS) {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: no cell $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $index [$db findMaster $master]]
    }
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set inputs 0
foreach cell $cells {
    foreach term [[lindex $cell 2] getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
set lows [expr {int(ceil($inputs / double($::env(SPARE_TIE_FANOUT))))}]
for {set index 0} {$index < $lows} {incr index} {
    lappend cells [list tielo $index $tie_low]
}
lappend cells [list tiehi 0 $tie_high]

# the group's cells in rows from the anchor up, each row SPARE_GROUP_WIDTH long, on free sites of rows outside the
# keep-outs. returns the places, or nothing where the group does not fit
set group_width [microns $::env(SPARE_GROUP_WIDTH)]
proc fit {x y} {
    set x [expr {$x - $x % $::site_width}]
    set start [lsearch -integer -sorted -bisect $::row_heights $y]
    if {$start < 0} {
        return {}
    }
    set places {}
    set queue $::cells
    for {set index $start} {$index < [llength $::row_heights] && [llength $queue]} {incr index} {
        if {$index - $start >= $::env(SPARE_GROUP_ROWS)} {
            return {}
        }
        set row_y [lindex $::row_heights $index]
        set cursor $x
        foreach span [dict get $::rows $row_y] {
            lassign $span row_xl row_xh orient
            if {$x >= $row_xl && $x < $row_xh} break
            set orient ""
        }
        if {$orient eq ""} {
            return {}
        }
        while {[llength $queue]} {
            set master [lindex $queue 0 2]
            set width [$master getWidth]
            set right [expr {$cursor + $width}]
            if {$right > $x + $::group_width || $right > $row_xh} break
            if {[in_keepout $cursor $row_y $right [expr {$row_y + $::row_height}]] || ![free $row_y $cursor $right]} {
                incr cursor $::site_width
                continue
            }
            lappend places [list {*}[lindex $queue 0] $cursor $row_y $orient]
            set queue [lrange $queue 1 end]
            set cursor $right
        }
    }
    if {[llength $queue]} {
        return {}
    }
    return $places
}

# registers, those where late fixes are likeliest first. global placement leaves some over a macro, and the
# legalizer then puts them beside it, so such a register counts at the nearest edge of its keep-out
proc open_site {x y} {
    set core [$::block getCoreArea]
    expr {$x >= [$core xMin] && $x < [$core xMax] && $y >= [$core yMin] && $y < [$core yMax] && \
        ![in_keepout $x $y [expr {$x + 1}] [expr {$y + 1}]]}
}
proc outside {x y} {
    if {[open_site $x $y]} {
        return [list $x $y]
    }
    set step [expr {$::site_width * 10}]
    for {set ring 1} {$ring < 400} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach j [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]] {
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                if {[open_site $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    list $x $y
}
set registers {}
foreach inst [$block getInsts] {
    if {![regexp $::env(SPARE_REGISTER_CELLS) [[$inst getMaster] getName]]} continue
    set hot 0
    foreach pattern $::env(SPARE_HOT) {
        if {[string match $pattern [$inst getName]]} {
            set hot 1
            break
        }
    }
    set box [$inst getBBox]
    lassign [outside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    lappend registers [list [expr {1 - $hot}] $y $x [$inst getName]]
}
set registers [lsort -integer -index 2 $registers]
set registers [lsort -integer -index 1 $registers]
set registers [lsort -integer -index 0 $registers]

# groups by cover: a register with no group centre within its reach gets a group at the nearest grid point where one
# fits. a hot register's reach is SPARE_HOT_REACH, any other's SPARE_REACH; distances are Manhattan
set pitch [microns $::env(SPARE_PITCH)]
set die [$block getCoreArea]
set groups {}
set centres {}
set uncovered {}
foreach register $registers {
    lassign $register cold y x name
    set reach [microns [expr {$cold ? $::env(SPARE_REACH) : $::env(SPARE_HOT_REACH)}]]
    set covered 0
    foreach centre $centres {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set candidates {}
    set steps [expr {$reach / $pitch + 1}]
    set gx [expr {(($x - [$die xMin]) / $pitch) * $pitch + [$die xMin]}]
    set gy [expr {(($y - [$die yMin]) / $pitch) * $pitch + [$die yMin]}]
    for {set i -$steps} {$i <= $steps + 1} {incr i} {
        for {set j -$steps} {$j <= $steps + 1} {incr j} {
            set cx [expr {$gx + $i * $pitch}]
            set cy [expr {$gy + $j * $pitch}]
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $cx $cy]
            }
        }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance cx cy
        set places [fit $cx $cy]
        if {![llength $places]} continue
        set xl [lindex $places 0 3]
        set xh $xl
        set yl [lindex $places 0 4]
        set yh $yl
        foreach place $places {
            lassign $place kind index master px py
            dict lappend taken $py [list $px [expr {$px + [$master getWidth]}]]
            set xl [expr {min($xl, $px)}]
            set xh [expr {max($xh, $px + [$master getWidth])}]
            set yh [expr {max($yh, $py + $row_height)}]
        }
        lappend groups $places
        lappend centres [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
        set placed 1
        break
    }
    if {!$placed} {
        lappend uncovered [format "%s at %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# cells, numbered by place: rows of groups from the bottom, west to east in each
set order [lsort -integer -index 0 [lmap centre $centres group $groups { list [lindex $centre 0] $group }]]
set order [lsort -integer -index 1 [lmap entry $order { list [lindex $entry 0] [lindex $entry 1 0 4] [lindex $entry 1] }]]
set number 0
set report [open $reports/spare_groups.rpt w]
foreach entry $order {
    set name [format "%s%02d" $::env(SPARE_PREFIX) $number]
    set places [lindex $entry 2]
    set ties {}
    foreach place $places {
        lassign $place kind index master px py orient
        set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
        if {$kind eq "tielo"} {
            set net [odb::dbNet_create $block "${name}_low_$index"]
            [$inst findITerm L] connect $net
            lappend ties [list $net 0]
        }
    }

    # inputs tied low, each tie cell driving SPARE_TIE_FANOUT pins at most; outputs stay open
    set tie 0
    foreach place $places {
        lassign $place kind index master
        if {$kind in {tielo tiehi}} continue
        set inst [$block findInst "${name}_${kind}_$index"]
        foreach pin [$inst getITerms] {
            set term [$pin getMTerm]
            if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
            lassign [lindex $ties $tie] net count
            if {$count >= $::env(SPARE_TIE_FANOUT)} {
                incr tie
                lassign [lindex $ties $tie] net count
            }
            $pin connect $net
            lset ties $tie 1 [expr {$count + 1}]
        }
    }
    lassign [lindex $places 0] kind index master px py
    puts $report [format "%s %3d cells at %.3f %.3f" $name [llength $places] [expr {$px / double($dbu)}] \
        [expr {$py / double($dbu)}]]
    incr number
}
global_connect

# repair, resizing and the tree builder leave the spares and their tie nets alone
foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "$::env(SPARE_PREFIX)*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect
set count [llength [lindex $order 0 2]]
puts $report "groups $number, cells [expr {$number * $count}], registers [llength $registers], not reached [llength $uncovered]"
foreach line $uncovered {
    puts $report "  not reached: $line"
}
close $report
puts "spares: $number groups of $count cells over [llength $registers] registers, [llength $uncovered] registers not reached"

estimate_parasitics -placement
report_stage spares
save_stage spares
