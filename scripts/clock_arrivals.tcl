# clock arrivals at a level's registers, and the clock gates that they sit behind: make clock-arrivals-part
# (ARRIVAL_STAGE=cts by default, with wires estimated from the placement; ARRIVAL_STAGE=final reads the extracted wires).
# the arrivals are the flow timer's, late and derated, at the slow corner, so they read higher than sign-off's mean
# clock arrival (0.92 times these on the 1.2 partition): they compare trees, and are no sign-off figure
source $::env(FLOW_DIR)/load.tcl
set stage $::env(ARRIVAL_STAGE)
load_design $results/$stage.odb
if {$stage eq "final"} {
    read_spef $results/final.spef
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {inst pin} {
    set value [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock_arrivals: no arrival at [$inst getName]/$pin"
    }
    return $value
}

# registers and clock gates below a clock net, through the tree's buffers
proc below {net depth} {
    global found deepest
    set deepest [expr {max($deepest, $depth)}]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    below [$output getNet] [expr {$depth + 1}]
                }
            }
        } elseif {[string match ICG* $master]} {
            lappend found [list gate $inst]
        } elseif {[[$term getMTerm] getName] eq "CLK" && [$inst getName] ni $::spares} {
            lappend found [list register $inst]
        }
    }
}

# spare flops have their clock tied low and are no sinks
set ::spares {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        lappend ::spares [$inst getName]
    }
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getName] in $::spares || [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    lappend registers [arrival $inst CLK]
}
if {![llength $registers]} {
    error "clock_arrivals: no register found"
}
set registers [lsort -real $registers]
set count [llength $registers]
set sum 0.0
foreach value $registers {
    set sum [expr {$sum + $value}]
}
puts [format "FIGURE stage %s" $stage]
puts [format "FIGURE registers %d" $count]
puts [format "FIGURE arrival_mean_ps %.1f" [expr {$sum / $count}]]
puts [format "FIGURE arrival_min_ps %.1f" [lindex $registers 0]]
puts [format "FIGURE arrival_median_ps %.1f" [lindex $registers [expr {$count / 2}]]]
puts [format "FIGURE arrival_max_ps %.1f" [lindex $registers end]]

# each clock gate: its input's arrival, the registers and gates right below it, the tree's depth down to them and the
# spread of those registers
set gates 0
set gated 0
puts "gate                                          cell                 in (ps)  registers  gates  depth  registers' arrivals (ps)  box (um)"
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $::spares} continue
    incr gates
    set found {}
    set deepest 0
    below [[$inst findITerm GCLK] getNet] 0
    set loads 0
    set subgates 0
    set low 1e9
    set high -1e9
    set box {}
    foreach entry $found {
        lassign $entry kind load
        if {$kind eq "gate"} {
            incr subgates
            continue
        }
        incr loads
        set value [arrival $load CLK]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        set b [$load getBBox]
        if {![llength $box]} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
    }
    incr gated $loads
    if {$loads} {
        lassign $box x0 y0 x1 y1
        set spread [format "%.1f-%.1f" $low $high]
        set size [format "%.0fx%.0f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    } else {
        set spread -
        set size -
    }
    # the synthesis gates are many and alike; the table lists the gates that carry others or many registers
    if {$subgates || $loads > 16} {
        puts [format "%-45s %-20s %7.1f  %9d  %5d  %5d  %-24s  %s" [$inst getName] [[$inst getMaster] getName] \
            [arrival $inst CLK] $loads $subgates $deepest $spread $size]
    }
}
puts [format "FIGURE clock_gates %d" $gates]
puts [format "FIGURE gated_registers %d" $gated]
puts "FIGURE done"
