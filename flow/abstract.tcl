source $::env(FLOW_DIR)/load.tcl
set ::sdc_port_drivers 0
set ::clock_tree_built 1
load_design $results/$::env(ABSTRACT_SOURCE).odb
read_spef $results/$::env(ABSTRACT_SOURCE).spef

# one corner in this session, so the model takes only its own delays
file mkdir $results/abstract
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/abstract/${design}_$corner.lib

# the top places copies mirrored in x and y, which the abstract has to allow
if {$::env(CORNER) eq "SS"} {
    set lef $results/abstract/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set file [open $lef w]
    puts -nonewline $file [regsub {(\n *CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
    close $file
}
