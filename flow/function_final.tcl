source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $results/function.odb

# fill, which a metal-only change keeps as it was
if {!$::env(FUNCTION_METAL_ONLY)} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

save_stage final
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
