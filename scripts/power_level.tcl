proc figure {name value} {
    puts [format "FIGURE %s %s" $name $value]
}
set level $::env(POWER_LEVEL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(KIT_MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(KIT_MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $level
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# macros and partitions are left out of the cells' power; the check adds the specification's figures for them
set blocks {}
foreach master $::env(POWER_BLOCKS) {
    set blocks [concat $blocks [get_cells -quiet -filter "ref_name == $master" *]]
}
figure blocks [llength $blocks]

foreach {window file} $::env(POWER_ACTIVITY) {
    source $file

    with_output_to_variable annotation {report_activity_annotation}
    set annotated 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                incr unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    figure "$window annotated_pins" $annotated
    figure "$window unannotated_pins" $unannotated

    with_output_to_variable groups {report_power -format json -digits 6}
    puts $groups
    if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $groups -> total]} {
        error "no total power for $window"
    }
    foreach group {Sequential Combinational Clock} {
        if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group] $groups -> value]} {
            error "no $group power for $window"
        }
        figure "$window [string tolower $group]_w" $value
    }
    set excluded 0.0
    if {[llength $blocks] > 0} {
        with_output_to_variable lines {report_power -instances $blocks -digits 6}
        puts $lines
        foreach line [split $lines "\n"] {
            if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> \
                    internal switching leakage sum name]} {
                set excluded [expr {$excluded + $sum}]
                figure "$window block_leakage_w [string map {\\ {}} $name]" $leakage
            }
        }
    }
    figure "$window total_w" $total
    figure "$window blocks_w" $excluded
    figure "$window cells_w" [expr {$total - $excluded}]
}
puts "FIGURE done"
