proc figure {name value} {
    puts [format "FIGURE %s %s" $name $value]
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(KIT_MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(KIT_MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# the kit gives the top's power layers no resistance; the flow's values are used
source $::env(RC_TCL)
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
    set_layer_rc -layer $layer -resistance $resistance
}

# die and blocks, for the location of the worst points
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(IR_OUT)/blocks.tsv w]
set die [$block getDieArea]
puts $file [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file

# feed points of each rail
foreach net $::env(IR_NETS) {
    set volts [expr {$net eq "VSS" ? 0.0 : $::env(IR_SUPPLY)}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set sources $::env(IR_OUT)/$net.sources.txt
    if {$::env(IR_FEED) eq "pins"} {
        # the level's own pins of the net, fed over their whole length
        set step $::env(IR_PIN_STEP)
        set file [open $sources w]
        set points 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set xl [expr {[$box xMin] / double($dbu)}]
                    set yl [expr {[$box yMin] / double($dbu)}]
                    set xh [expr {[$box xMax] / double($dbu)}]
                    set yh [expr {[$box yMax] / double($dbu)}]
                    set vertical [expr {$yh - $yl >= $xh - $xl}]
                    set length [expr {$vertical ? $yh - $yl : $xh - $xl}]
                    for {set along [expr {$step / 2.0}]} {$along < $length} {set along [expr {$along + $step}]} {
                        set x [expr {$vertical ? ($xl + $xh) / 2.0 : $xl + $along}]
                        set y [expr {$vertical ? $yl + $along : ($yl + $yh) / 2.0}]
                        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $step $volts]
                        incr points
                    }
                }
            }
        }
        close $file
        figure "$net pin_sources" $points
        if {$points == 0} {
            error "no pins of $net"
        }
    } else {
        file copy -force $::env(IR_SOURCES_$net) $sources
    }
}

# each window: cells at its activity, macros and partitions at their power in it
foreach {window activity powers} $::env(IR_RUNS) {
    source $activity
    set fixed 0
    set fixed_w 0.0
    set file [open $powers]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] instance power
        if {[get_cells -quiet [string map {[ \\[ ] \\]} $instance]] eq ""} {
            error "no instance $instance"
        }
        set_pdnsim_inst_power -inst $instance -power $power
        incr fixed
        set fixed_w [expr {$fixed_w + $power}]
    }
    close $file
    figure "$window fixed_instances" $fixed
    figure "$window fixed_w" $fixed_w
    with_output_to_variable groups {report_power -format json -digits 6}
    if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $groups -> total]} {
        error "no total power in the $window window"
    }
    figure "$window timer_total_w" $total

    file mkdir $::env(IR_OUT)/$window
    foreach net $::env(IR_NETS) {
        with_output_to_variable report {analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.sources.txt \
            -voltage_file $::env(IR_OUT)/$window/$net.voltage.csv -error_file $::env(IR_OUT)/$window/$net.errors.txt}
        puts $report
        if {![regexp -nocase {worst[a-z ]*ir drop\s*:\s*([-+0-9.eE]+)\s*(m?V)} $report -> drop unit]} {
            error "no worst drop for $net in the $window window"
        }
        if {$unit eq "mV"} {
            set drop [expr {$drop / 1000.0}]
        }
        if {![regexp -nocase {total power\s*:\s*([-+0-9.eE]+)\s*W} $report -> analyzed]} {
            error "no total power for $net in the $window window"
        }
        figure "$window $net drop_v" $drop
        figure "$window $net analyzed_w" $analyzed
    }
}
puts "FIGURE done"
