source $::env(FLOW_DIR)/load.tcl
load_design $results/$::env(STAGE).odb
set block [ord::get_db_block]

# the scan outputs are new logic that the RTL ties low, so the proof leaves them out on both sides
foreach bterm [$block getBTerms] {
    if {[string first "$::env(SCAN_OUT_PORT)\[" [$bterm getName]] == 0} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir $results/equivalence
write_verilog -remove_cells [list $::env(TAP_CELL)] $results/equivalence/netlist.v
