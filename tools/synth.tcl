set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(CLOCK_GATE_CELL)
set_tie_cells -per_port

# registers keep their RTL names and polarity, so the RTL check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set options [list -top $top]
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# register groups with a common enable get their own gate, test enable tied low until the scan step joins it to scan_en
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS)
read_sdc -read_dir /opt/signoff $::env(SDC)

# gates that the RTL places stay, also those that are always enabled
set placed_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
