set view $::env(TIMING_VIEW)
proc figure {name value} {
    puts [format "FIGURE %s %s" $name $value]
}
figure corner $::env(TIMING_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}

# netlists, constraints and parasitics of the view
set ::clock_tree_built 1
switch $view {
    flat {
        read_verilog $::env(PART_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design pme_top -hier
        read_sdc $::env(TOP_SDC)
        read_spef $::env(TOP_SPEF)
        set partitions [get_cells -hierarchical -filter "ref_name =~ pme_part*"]
        if {[llength $partitions] != 4} {
            error "flat: [llength $partitions] partition instances, not 4"
        }
        # the link gives each partition copy a module name of its own, so the constraints' search by reference finds
        # only the first; the func mode's case analysis is set on the others here
        if {$::env(SIGNOFF_MODE) ne "func"} {
            error "flat: only the func mode is set up"
        }
        foreach partition $partitions {
            set_case_analysis 0 [get_pins [get_full_name $partition]/bist_en]
            read_spef -path [get_full_name $partition] $::env(PART_SPEF)
        }
    }
    pme_top {
        read_lef $::env(PART_LEF)
        read_liberty $::env(PART_LIB)
        read_verilog $::env(TOP_NETLIST)
        link_design pme_top
        read_sdc $::env(TOP_SDC)
        read_spef $::env(TOP_SPEF)
    }
    pme_part {
        read_verilog $::env(PART_NETLIST)
        link_design pme_part
        read_sdc $::env(PART_SDC)
        read_spef $::env(PART_SPEF)
    }
    default {
        error "unknown view $view"
    }
}

# drivers without parasitics
# drivers without parasitics; only those that drive a load count, since unused adder outputs have no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unused 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        puts "unannotated driver $name"
    } else {
        incr unused
    }
}
figure unannotated_drivers $unannotated
figure unused_drivers $unused

# every clock must be propagated, or the tree is not timed
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# slack
foreach {side delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$worst eq ""} {
        error "no $side paths"
    }
    figure ${side}_wns_ps [format %.1f $worst]
    figure ${side}_tns_ps [format %.1f [sta::total_negative_slack_cmd $delay]]
    figure ${side}_worst_path $ends
}

# clock insertion from the port to every core-clock sink, without the derates of on-chip variation
unset_timing_derate
set sinks [all_registers -clock core_clk -clock_pins]
if {[llength $sinks] == 0} {
    error "no core_clk sinks"
}
set latest -1e30
set earliest 1e30
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
figure clock_sinks [llength $sinks]
figure insertion_max_ps [format %.1f $latest]
figure insertion_min_ps [format %.1f $earliest]
figure skew_ps [format %.1f [expr {$latest - $earliest}]]
figure insertion_max_pin $latest_pin
figure insertion_min_pin $earliest_pin
puts "FIGURE done"
