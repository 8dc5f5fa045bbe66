set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# the stages after the tree time the slow and the fast corner together, each with its own cells and partition views;
# the kit's macros have one view, which serves both
if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
    define_corners {*}[string tolower $::env(TIMING_CORNERS)]
    foreach corner $::env(TIMING_CORNERS) {
        set block_libs [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}]
        foreach lib [concat $::env(LIBS_$corner) $::env(KIT_MACRO_LIBS) $block_libs] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
} else {
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# reads the design from a netlist or from the database of an earlier stage, then its constraints
proc load_design {source} {
    global design
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_verilog $source
        link_design $design
    }
    read_sdc $::env(SDC)
    source $::env(RC_TCL)
    # the kit gives the top's power layers no resistance, which the drop analysis needs
    foreach {layer resistance} [expr {[info exists ::env(LAYER_RESISTANCE)] ? $::env(LAYER_RESISTANCE) : ""}] {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $::env(DONT_USE)
}

# the clock port that reaches a pin through clock gates, buffers and inverters; empty where logic makes the clock
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set inputs [lmap term [$master getMTerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
            set term
        }]
        if {[string match ICG* [$master getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set net [[[$driver getInst] findITerm [[lindex $inputs 0] getName]] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# stops a floorplan whose macros overlap or leave the die
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach other $boxes {
            lassign $other name xl yl xh yh
            if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
                error "floorplan: [$inst getName] overlaps $name"
            }
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "floorplan: [$inst getName] lies outside the die"
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# parasitics of the routed layout, extracted from its DEF in a session of its own (flow/extract.tcl) and read for each
# corner. the file stays as $results/NAME.spef
proc read_routed_parasitics {name} {
    global results
    set ::env(EXTRACT_DEF) $results/$name.extract.def
    set ::env(EXTRACT_SPEF) $results/$name.spef
    write_def $::env(EXTRACT_DEF)
    exec {*}$::env(EXTRACT) $::env(FLOW_DIR)/extract.tcl >& $results/logs/$name.extract.log
    file delete $::env(EXTRACT_DEF)
    if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
        foreach corner [string tolower $::env(TIMING_CORNERS)] {
            read_spef -corner $corner $::env(EXTRACT_SPEF)
        }
    } else {
        read_spef $::env(EXTRACT_SPEF)
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
    write_verilog $results/$name.v
}

proc report_stage {name} {
    global reports
    set file $reports/$name.rpt
    tee -file $file -quiet {report_design_area}
    tee -file $file -quiet -append {report_tns}
    tee -file $file -quiet -append {report_wns}
    tee -file $file -quiet -append {report_worst_slack -max}
    tee -file $file -quiet -append {report_worst_slack -min}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    set out [open $file a]
    puts $out "cells $count (taps left out)"
    close $out
    tee -file $file -quiet -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
    tee -file $file -quiet -append {report_checks -path_delay min -group_path_count 2 -digits 1}
    tee -file $file -quiet -append {check_setup -verbose}
}
