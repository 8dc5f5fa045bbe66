source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/eco.odb

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database and the DEF are written before extraction, which drops the router's patches
save_stage final
# the router's checker writes one record a violation, each opening with its type
set wiring [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set drc [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set file [open $reports/final_checks.rpt w]
puts $file "wiring faults $wiring"
puts $file "router violations $violations"
puts $file "antenna violations [check_antennas]"
close $file

read_routed_parasitics final
report_stage final
