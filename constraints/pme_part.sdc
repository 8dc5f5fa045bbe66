set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
    error "pme_part.sdc: unknown mode $mode"
}

# core_clk
set core_period [expr {$mode eq "shift" ? 10000.0 : 909.0}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# modes
set scan [expr {$mode eq "shift" ? 1 : 0}]
# shift holds the scan enable high, so every flop shifts and every clock gate is open
set_case_analysis $scan [get_ports scan_en]
# test mode is high in shift only; capture is timed by func
set_case_analysis $scan [get_ports test_mode]
# bist holds the BIST select high, which keeps the functional logic in reset; func and shift hold it low
set_case_analysis [expr {$mode eq "bist" ? 1 : 0}] [get_ports bist_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the kit gives the macros a typical view only, so they carry a wider derate at every corner
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -early -cell_check 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# port drivers and loads
# timing views are written with sdc_port_drivers set to 0, because the top brings its own drivers
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# every input enters a flop and every output leaves one, so inside the partition a crossing holds only a clock to
# output or a setup, a port buffer and the wire to the edge, about 150 ps at SS with derates. the partition keeps 40%
# of the period for that (364 ps in func) and leaves 60% (545 ps) as outside delay, because the top's side of the
# crossing carries the long wires across the die and the crossbar, dispatch and merge logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {round(0.6 * $core_period)}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# minimum input delays
# the top launches the node responses from its bank macros, the stream bytes from its stream registers and the table
# writes from its register bridge, all behind long wires, so none of them changes at the partition's clock edge. with
# minimum delays of 0 each partition padded about 1,900 input bits with hold buffers. a trial with 75, 45 and 90 ps
# kept hold at the top's side of the pins at about 89 ps on the node responses and 10 ps on the stream bytes
# (runs/cells-01.rst); these budgets stay 15 ps or more below that trial, and flat timing checks the crossing.
set_input_delay {*}$outside -min 60 [get_ports -filter "direction == input" node_rsp_*]
set_input_delay {*}$outside -min 30 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$outside -min 50 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
