source $::env(FLOW_DIR)/load.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {int(round($value * $::dbu))} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0} }
proc snap_down {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0} }
proc master_size {name} {
    set master [$::db findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# outline
# two partitions and the channel between them set the height; the 2:1 outline leaves the centre region between the
# partition columns for the banks and the shared logic.
lassign [master_size $::env(FP_PARTITION_MACRO)] part_width part_height
lassign [master_size $::env(FP_BANK_MACRO)] bank_width bank_height
set channel $::env(FP_PARTITION_CHANNEL)

# A partition mirrored in y keeps its M4 pins on the top's tracks only if it starts half a track pitch off the grid,
# because its height is a whole number of pitches. the offset is taken off the channel, which must not exceed its width.
set pitch [expr {[[[ord::get_db_tech] findLayer $::env(PIN_LAYER_PARTITION)] getPitchY] / double($dbu)}]
set north_y [expr {[snap_down [expr {$part_height + $channel - $pitch / 2}] $pitch] + $pitch / 2}]
set height [expr {$north_y + $part_height}]
set width [snap_up [expr {$height * $::env(FP_ASPECT)}] $::env(FP_X_STEP)]
set centre_left $part_width
set centre_right [expr {$width - $part_width}]
set logic $::env(FP_LOGIC_CHANNEL)
set bank_span [expr {4 * $bank_width + 2 * $logic}]
if {$bank_span > $centre_right - $centre_left} {
    error "floorplan: the centre region ([expr {$centre_right - $centre_left}] um) is narrower than the banks ($bank_span um)"
}
set margin $::env(FP_CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $::env(SITE)
source $::env(TRACKS_TCL)

# partitions
# all four come from one abstract, mirrored so that each partition's pin edge faces the centre region.
set partitions [instances_of $::env(FP_PARTITION_MACRO)]
if {[llength $partitions] != 4} {
    error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set east_x [expr {$width - $part_width}]
set corners [dict create \
    southwest [list 0 0 R0] northwest [list 0 $north_y MX] \
    southeast [list $east_x 0 MY] northeast [list $east_x $north_y R180]]
foreach name $partitions corner $::env(FP_PARTITION_CORNERS) {
    lassign [dict get $corners $corner] x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# banks
# A row of four banks stands on the south edge and another on the north edge of the centre region. in each row two
# mirrored pairs face a logic column, so every bank's pins open onto a column that runs between the rows.
set banks [instances_of $::env(FP_BANK_MACRO)]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 banks, found [llength $banks]"
}
set halo $::env(FP_MACRO_HALO)
set south_y [snap_up [expr {$margin + $halo}] $::env(FP_Y_STEP)]
set north_bank_y [snap_down [expr {$height - $margin - $halo - $bank_height}] $::env(FP_Y_STEP)]
set pin_edges {}
# the eastern pair mirrors the western one about the middle of the die, so both partitions see the same gap
set inner_x [snap_down [expr {$width / 2 - $bank_width}] $::env(FP_X_STEP)]

# a bank edge under an M7 strap gets the bank grid's M6 to M7 vias beside the core grid's, closer than the cut
# spacing allows, so the columns step west until no bank edge lies under a strap pair
proc under_m7 {x} {
    set band [expr {2 * $::env(PDN_M7_WIDTH) + $::env(PDN_M7_SPACING)}]
    set phase [expr {fmod($x - $::margin - $::env(PDN_M7_OFFSET), $::env(PDN_M7_PITCH))}]
    if {$phase < 0} {
        set phase [expr {$phase + $::env(PDN_M7_PITCH)}]
    }
    expr {$phase > -$::halo && $phase < $band + $::halo || $phase > $::env(PDN_M7_PITCH) - $::halo}
}
for {set tries 0} {$tries < 20} {incr tries} {
    set west_x [snap_down [expr {$inner_x - $logic - $bank_width}] $::env(FP_X_STEP)]
    set clear 1
    foreach x [list $west_x $inner_x [expr {$width - $inner_x - $bank_width}] [expr {$width - $west_x - $bank_width}]] {
        if {[under_m7 $x] || [under_m7 [expr {$x + $bank_width}]]} {
            set clear 0
        }
    }
    if {$clear} break
    set inner_x [expr {$inner_x - $::env(FP_X_STEP)}]
}
if {!$clear} {
    error "floorplan: no bank column position keeps the bank edges clear of the M7 straps"
}
set columns [list \
    [list $west_x MY] [list $inner_x R0] \
    [list [expr {$width - $inner_x - $bank_width}] MY] [list [expr {$width - $west_x - $bank_width}] R0]]
foreach {row y} [list 0 $south_y 1 $north_bank_y] {
    foreach column {0 1 2 3} {
        set name [lindex $banks [expr {$row * 4 + $column}]]
        lassign [lindex $columns $column] x orient
        if {$orient eq "MY"} {
            lappend pin_edges [list [expr {$x + $bank_width}] $y [expr {$y + $bank_height}] 1]
        } else {
            lappend pin_edges [list $x $y [expr {$y + $bank_height}] -1]
        }
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
    }
}

check_macros

# keep-outs: rows stop a halo short of the macros, and the bank pin edges keep a channel for hold buffers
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
# stream pins stand at the mouth of the west channel and match pins at the mouth of the east channel. register and test
# pins share the south edge of the centre region. the clock enters on M7 at the southwest corner, over the partition.
set edge_margin $::env(PIN_EDGE_MARGIN)
set mouth [list [expr {$part_height + 0.5}] [expr {$height - $part_height - 0.5}]]
set south [list [expr {$centre_left + $edge_margin}] [expr {$centre_right - $edge_margin}]]
set regions [dict create left $mouth right $mouth bottom $south]
set south_groups {}
set placed 0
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
    set side $::env(PIN_SIDE_$group)
    if {$side eq "bottom"} {
        lappend south_groups $names
        continue
    }
    lassign [dict get $regions $side] low high
    set_io_pin_constraint -pin_names $names -region $side:[format %.3f $low]-[format %.3f $high]
    incr placed [llength $names]
}
lassign $south low high
set length [expr {$high - $low}]
set total [llength [concat {*}$south_groups]]
foreach names $south_groups {
    set end [expr {$low + $length * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $low]-[format %.3f $end]
    set low $end
    incr placed [llength $names]
}
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(PIN_CLOCK_LAYER) -location [list $edge_margin 0] -force_to_die_boundary
incr placed
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "floorplan: pin groups hold $placed pins for $ports ports"
}
# from release 1.2 the pins stand where release 1.0 put them, so that the top's abstract does not change. the clock
# pin is placed again below, between the straps
if {$::env(PIN_TABLE) ne ""} {
    source $::env(FLOW_DIR)/pins.tcl
    place_table_pins $::env(PIN_TABLE)
} else {
    place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance $edge_margin
}

# bumps
# one array at BUMP_PITCH, centred on the die, with VDD and VSS alternating in a checkerboard. the M8 and M9 straps
# below are laid from it, so the array fits any die size.
proc bump_centres {length} {
    set pitch $::env(BUMP_PITCH)
    set count [expr {int(floor(($length - 2 * $::env(BUMP_MARGIN)) / $pitch)) + 1}]
    set first [expr {round(($length - ($count - 1) * $pitch) * 50.0) / 100.0}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [expr {$first + $index * $pitch}]
    }
    return $centres
}
set bump_columns [bump_centres $width]
set bump_rows [bump_centres $height]

# power grid
# rails and M5/M6 straps feed the top's own cells. M7 straps cross the partitions' M6 pins and the banks' grids, and
# M8 and M9 carry the supply from the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
foreach layer {M5 M6 M7} {
    add_pdn_stripe -grid core -layer $layer -width $::env(PDN_${layer}_WIDTH) -spacing $::env(PDN_${layer}_SPACING) \
        -pitch $::env(PDN_${layer}_PITCH) -offset $::env(PDN_${layer}_OFFSET)
}

# on M8 and M9 every bump row and column has a VDD strap a quarter of the strap pitch below or west of it and a VSS
# strap as far above or east. the strap pitch divides the bump pitch, so every pad covers straps of its own net.
proc strap_start {bump core pitch} {
    set power [expr {fmod(fmod($bump - $pitch / 4.0 - $core, $pitch) + $pitch, $pitch)}]
    if {$power < $pitch / 2.0} {
        return [list POWER [expr {round($power * 1000.0) / 1000.0}]]
    }
    return [list GROUND [expr {round(($power - $pitch / 2.0) * 1000.0) / 1000.0}]]
}
foreach {layer bump} [list M8 [lindex $bump_rows 0] M9 [lindex $bump_columns 0]] {
    set strap_pitch $::env(PDN_${layer}_PITCH)
    if {abs(fmod($::env(BUMP_PITCH), $strap_pitch)) > 1e-6} {
        error "floorplan: the $layer strap pitch $strap_pitch does not divide the bump pitch $::env(BUMP_PITCH)"
    }
    lassign [strap_start $bump $margin $strap_pitch] first offset
    add_pdn_stripe -grid core -layer $layer -width $::env(PDN_${layer}_WIDTH) \
        -spacing [expr {$strap_pitch / 2.0 - $::env(PDN_${layer}_WIDTH)}] -pitch $strap_pitch -offset $offset \
        -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells $::env(FP_PARTITION_MACRO) -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name banks -macro -cells $::env(FP_BANK_MACRO) -voltage_domains CORE -halo {0 0 0 0}
foreach layer {M5 M6} {
    add_pdn_stripe -grid banks -layer $layer -width $::env(PDN_${layer}_WIDTH) -spacing $::env(PDN_${layer}_SPACING) \
        -pitch $::env(PDN_${layer}_PITCH) -offset $::env(PDN_${layer}_OFFSET)
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# the clock pin moves to the first gap between the M7 straps, so that its wire can rise on M7 over the southwest
# partition without a detour to M6, where the partition's own supply pins lie
set edges {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::env(PIN_CLOCK_LAYER)} {
                lappend edges [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
}
set clock_x ""
set gap_start $edge_margin
foreach strap [lsort -real -index 0 -unique $edges] {
    lassign $strap low high
    if {$low - $gap_start >= $::env(PIN_CLOCK_GAP)} {
        set clock_x [expr {($gap_start + $low) / 2.0}]
        break
    }
    set gap_start [expr {max($gap_start, $high)}]
}
if {$clock_x eq ""} {
    error "floorplan: no gap of $::env(PIN_CLOCK_GAP) um between the $::env(PIN_CLOCK_LAYER) straps for the clock pin"
}
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(PIN_CLOCK_LAYER) -location [list $clock_x 0] -force_to_die_boundary

# feed points
# each bump feeds its net along every M9 strap of that net that lies whole under its pad, at points BUMP_FEED_STEP
# apart. the points, each as wide as the strap, stay inside the pad.
proc m9_centres {net} {
    set centres {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
            }
        }
    }
    lsort -real -unique $centres
}
set straps [dict create VDD [m9_centres VDD] VSS [m9_centres VSS]]
set reach [expr {($::env(BUMP_PAD) - $::env(PDN_M9_WIDTH)) / 2.0}]
set points [expr {int(floor(2 * $reach / $::env(BUMP_FEED_STEP) + 1e-6)) + 1}]
set sources {}
set column 0
foreach x $bump_columns {
    set row 0
    foreach y $bump_rows {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set covered 0
        foreach centre [dict get $straps $net] {
            if {abs($centre - $x) > $reach + 1e-6} continue
            incr covered
            for {set point 0} {$point < $points} {incr point} {
                set along [expr {($point - ($points - 1) / 2.0) * $::env(BUMP_FEED_STEP)}]
                lappend sources [list $net M9 $centre [expr {$y + $along}]]
            }
        }
        if {!$covered} {
            error "floorplan: the pad of the $net bump at ($x, $y) covers no M9 strap of its net"
        }
        incr row
    }
    incr column
}
set file [open $results/bumps.tsv w]
puts $file "net\tlayer\tx\ty"
foreach source $sources {
    puts $file [format "%s\t%s\t%.3f\t%.3f" {*}$source]
}
close $file
set bumps [expr {[llength $bump_columns] * [llength $bump_rows]}]
puts "floorplan: $bumps bumps at $::env(BUMP_PITCH) um, [llength $sources] feed points"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
save_stage floorplan
