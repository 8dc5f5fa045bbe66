source $::env(FLOW_DIR)/load.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {int(round($value * $::dbu))} }
proc snap {value step} { expr {round(round($value / $step) * $step * 1000.0) / 1000.0} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0} }
proc snap_down {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0} }
proc lib_area {name} { get_property [lindex [get_lib_cells */$name] 0] area }

# outline from the synthesized area, the scan flops, repair, the clock tree, hold buffers and taps
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [$master getName] -> drive]} {
        incr flops
        set scan_growth [expr {$scan_growth + [lib_area SDFHx${drive}_ASAP7_75t_R] - [lib_area DFFHQNx${drive}_ASAP7_75t_R]}]
    }
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height [expr {[$tap_master getHeight] / double($dbu)}]
set repair_growth [expr {($cell_area + $scan_growth) * $::env(FP_REPAIR_GROWTH)}]
set need [expr {$cell_area + $scan_growth + $repair_growth + $::env(FP_HOLD_AREA) + $macro_area}]
set die_area [expr {$need / $::env(FP_UTILIZATION)}]
set width [snap [expr {sqrt($die_area * $::env(FP_ASPECT))}] $::env(FP_X_STEP)]
set height [snap [expr {$width / $::env(FP_ASPECT)}] $::env(FP_Y_STEP)]
set taps [expr {int($height / $row_height) * (int($width / $::env(TAP_DISTANCE)) + 2)}]
set need [expr {$need + $taps * $tap_area}]
set height [snap [expr {$need / $::env(FP_UTILIZATION) / $width}] $::env(FP_Y_STEP)]
if {[info exists ::env(FP_WIDTH)] && $::env(FP_WIDTH) ne ""} {
    set width $::env(FP_WIDTH)
    set height $::env(FP_HEIGHT)
}
set outline [open $reports/outline.rpt w]
puts $outline [format "%-28s %10.1f um2" "synthesized cells" $cell_area]
puts $outline [format "%-28s %10.1f um2 (%d flops)" "scan flops" $scan_growth $flops]
puts $outline [format "%-28s %10.1f um2" "timing repair and tree" $repair_growth]
puts $outline [format "%-28s %10.1f um2" "hold repair" $::env(FP_HOLD_AREA)]
puts $outline [format "%-28s %10.1f um2 (%d taps)" "taps" [expr {$taps * $tap_area}] $taps]
puts $outline [format "%-28s %10.1f um2" "macros" $macro_area]
puts $outline [format "%-28s %10.3f x %.3f um" "outline" $width $height]
puts $outline [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $need / ($width * $height)}]]
close $outline

# the core stops short of the die edges, so the outer rails lie whole inside the die and keep their vias, and only
# the M6 straps reach the edge to become the supply pins.
set core_margin $::env(FP_CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] -site $::env(SITE)
source $::env(TRACKS_TCL)

# macros
# transition tables stand on the south edge in two mirrored pairs, pins facing a channel that holds the two engines.
# each class map stands on top of its table with its pins towards the same channel, and the window faces the east edge.
set halo $::env(FP_MACRO_HALO)
set channel $::env(FP_ENGINE_CHANNEL)
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
proc place {name x y orient} {
    set inst [$::block findInst $name]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}

set tables [macros_of $::env(FP_TABLE_MACRO)]
set maps [macros_of $::env(FP_MAP_MACRO)]
set windows [macros_of $::env(FP_WINDOW_MACRO)]
if {[llength $tables] != 4 || [llength $maps] != 4 || [llength $windows] != 1} {
    error "floorplan: expected 4 tables, 4 class maps and 1 window, found [llength $tables], [llength $maps], [llength $windows]"
}
lassign [master_size $::env(FP_TABLE_MACRO)] table_width table_height
lassign [master_size $::env(FP_MAP_MACRO)] map_width map_height
lassign [master_size $::env(FP_WINDOW_MACRO)] window_width window_height

set table_y [snap_up [expr {$core_margin + $halo}] $::env(FP_Y_STEP)]
set map_y [snap_up [expr {$table_y + $table_height + $halo * 2}] $::env(FP_Y_STEP)]
set cursor $core_margin
set pin_edges {}
foreach index {0 1 2 3} table $tables {
    set x [snap_up $cursor $::env(FP_X_STEP)]
    if {$index % 2 == 0} {
        set orient MY
        set pin_x [expr {$x + $table_width}]
        set map_x [expr {$pin_x - $map_width}]
        set cursor [expr {$x + $table_width + $channel}]
    } else {
        set orient R0
        set pin_x $x
        set map_x $x
        set cursor [expr {$x + $table_width}]
    }
    place $table $x $table_y $orient
    lappend pin_edges [list $pin_x $table_y [expr {$table_y + $table_height}] [expr {$orient eq "MY" ? 1 : -1}]]

    set map ""
    set best -1
    foreach candidate $maps {
        set shared [common_prefix $table $candidate]
        if {$shared > $best} {
            set best $shared
            set map $candidate
        }
    }
    set maps [lsearch -all -inline -not -exact $maps $map]
    place $map $map_x $map_y $orient
    lappend pin_edges [list [expr {$orient eq "MY" ? $map_x + $map_width : $map_x}] $map_y [expr {$map_y + $map_height}] [expr {$orient eq "MY" ? 1 : -1}]]
}

set window_x [snap_down [expr {$width - $::env(FP_WINDOW_CHANNEL) - $window_width}] $::env(FP_X_STEP)]
set window_y [snap [expr {$height * $::env(FP_WINDOW_HEIGHT) - $window_height / 2}] $::env(FP_Y_STEP)]
place [lindex $windows 0] $window_x $window_y MY
lappend pin_edges [list [expr {$window_x + $window_width}] $window_y [expr {$window_y + $window_height}] 1]
check_macros

# keep-outs
# rows stop a halo short of every macro. a soft blockage along each pin edge keeps the placer's logic off the pins,
# so hold buffers for the macro inputs can be placed there later.
foreach edge $pin_edges {
    lassign $edge x bottom top side
    set inner [expr {$x + $side * $halo}]
    set outer [expr {$x + $side * ($halo + $::env(FP_PIN_CHANNEL))}]
    set blockage [odb::dbBlockage_create $block [um [expr {min($inner, $outer)}]] [um $bottom] [um [expr {max($inner, $outer)}]] [um $top]]
    $blockage setSoft
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# pins
# every signal pin is on the edge that faces the centre of the top. groups run from north to south in the
# order of PIN_GROUPS, each over a share of the edge that follows its pin count.
set groups {}
set total 0
foreach group $::env(PIN_GROUPS) {
    set names {}
    foreach pattern $::env(PIN_GROUP_$group) {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "floorplan: pin group $group matches no port"
    }
    lappend groups $group $names
    incr total [llength $names]
}
set side $::env(PIN_SIDE)
set margin $::env(PIN_EDGE_MARGIN)
set length [expr {$side in {left right} ? $height : $width}]
set span [expr {$length - 2 * $margin}]
set start [expr {$side in {left right} ? $length - $margin : $margin}]
set step [expr {$side in {left right} ? -1 : 1}]
foreach {group names} $groups {
    set end [expr {$start + $step * $span * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region $side:[format %.3f [expr {min($start, $end)}]]-[format %.3f [expr {max($start, $end)}]]
    set start $end
}
set ports [llength [get_ports *]]
set grouped [llength [lsort -unique [concat {*}[dict values $groups]]]]
if {$total != $ports || $grouped != $ports} {
    error "floorplan: pin groups hold $total pins, $grouped of them apart, for $ports ports"
}
# from release 1.2 the pins stand where release 1.0 put them, so that the partition's abstract does not change
if {$::env(PIN_TABLE) ne ""} {
    source $::env(FLOW_DIR)/pins.tcl
    place_table_pins $::env(PIN_TABLE)
} else {
    place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance $margin
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M5 straps stand closer over the macros, so that the current of their M4 supply pins passes many more vias
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# a via on a macro's M4 supply pin beside the pin edge leaves its M4 landing 36 nm from the signal wires that leave the
# pins on the same tracks, under the deck's 40 nm line-end spacing, so the vias within 0.1 um of a macro's side go;
# every supply pin keeps the vias of the other straps across the macro
set edge_keepout [um 0.1]
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend outlines [$inst getBBox]
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            foreach outline $outlines {
                if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
                if {[$box xMax] < [$outline xMin] || [$box xMin] > [$outline xMax]} continue
                if {[$box xMin] - [$outline xMin] < $edge_keepout || [$outline xMax] - [$box xMax] < $edge_keepout} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
                break
            }
        }
    }
}
puts "floorplan: $removed M4 supply vias removed at macro sides"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
save_stage floorplan
