source $::env(FLOW_DIR)/load.tcl
load_design $results/$::env(STAGE).odb
set block [ord::get_db_block]
set faults {}

# constraints: every mode reads without a warning, so no name matches nothing
# (reading a mode over another defines the clocks anew and replaces port delays, the two warnings expected)
foreach mode {shift bist func} {
    set ::SIGNOFF_MODE $mode
    if {[catch {tee -variable messages -quiet [list read_sdc $::env(SDC)]} message]} {
        lappend faults "sdc $mode: $message"
        continue
    }
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-973[58]} $line]} {
            lappend faults "sdc $mode: $line"
        }
    }
}

# every endpoint is timed in the main mode. the spare flops' clocks are tied off until a fix uses them, so they are
# the only registers that may have no clock
tee -variable messages -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock]
set spares 0
set unclocked ""
foreach line [split $messages \n] {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {There are (\d+) unclocked register/latch pins} $text -> unclocked]} continue
    if {[string match "$::env(SPARE_PREFIX)*/CLK" $text]} {
        incr spares
        continue
    }
    lappend faults "timing: $text"
}
if {$unclocked ne "" && $unclocked != $spares} {
    lappend faults "timing: $unclocked unclocked register pins, $spares of them on spare flops"
}

# macros lie inside the die, on the manufacturing grid, fixed and apart
set die [$block getDieArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: placement status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name: outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name xl yl xh yh
        if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
            lappend faults "macro $name: overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells are legal only after detailed placement; before it the grid is judged as at the floorplan
set legal [expr {$::env(STAGE) ni {floorplan scan global_place stitched}}]
if {$legal} {
    tee -variable messages -quiet [list catch [list check_placement -verbose]]
    foreach line [split $messages \n] {
        if {[regexp {ERROR|violation} $line]} {
            lappend faults "placement: $line"
        }
    }
}

# supplies: every supply pin on its net, and each net one connected grid
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 20} {
                lappend faults "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 20} {
    lappend faults "supply: [expr {$open - 20}] more supply pins are open"
}
foreach net {VDD VSS} {
    set options [expr {$legal ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
        lappend faults "supply: $net grid: $message"
    }
}

set report [open $reports/check_$::env(STAGE).rpt w]
foreach fault $faults {
    puts $report $fault
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
    puts [join [lrange $faults 0 40] \n]
    error "[llength $faults] faults in $::env(STAGE), see $reports/check_$::env(STAGE).rpt"
}
puts "check of $::env(STAGE): no faults"
