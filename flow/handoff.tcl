source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/final.odb
set out $results/handoff
file mkdir $out

# constraints of this session's mode, with the clock tree propagated
write_sdc -no_timestamp $out/${design}_$::env(SIGNOFF_MODE).sdc

# netlist and parasitics once, with the functional mode
if {$::env(SIGNOFF_MODE) eq "func"} {
    write_verilog $out/$design.v
    file copy -force $results/final.spef $out/$design.spef
}
