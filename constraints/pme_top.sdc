set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
    error "pme_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks
set core_period [expr {$shift ? 10000.0 : 909.0}]
set reg_period [expr {$shift ? 10000.0 : 5000.0}]
set tck_period 10000.0
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# modes
# shift holds the scan enable high, so every flop shifts and every clock gate is open
set_case_analysis $shift [get_ports scan_en]
# test mode is high in shift only, where it bypasses the reset synchronizers; capture is timed by func
set_case_analysis $shift [get_ports test_mode]
set partition_bist {}
foreach partition [get_cells -hierarchical -filter "ref_name == pme_part"] {
    lappend partition_bist [get_pins [get_full_name $partition]/bist_en]
}
# bist holds the partitions' BIST select high, which keeps their functional logic in reset; func and shift hold it low
set_case_analysis [expr {$mode eq "bist" ? 1 : 0}] $partition_bist

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the bank macro has a typical view only, so it carries a wider derate at every corner
set banks [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks
set_timing_derate -early -cell_check 1.10 $banks
set_timing_derate -late -cell_check 1.10 $banks

# crossings
# the three clocks are asynchronous. each crossing is bounded by one period of the faster clock, counted without the
# clock trees, and has no hold check, since the synchronizer or handshake behind it takes the data at any phase.
set periods [dict create core_clk $core_period reg_clk $reg_period tck $tck_period]
foreach {from to} {core_clk reg_clk reg_clk core_clk core_clk tck tck core_clk reg_clk tck tck reg_clk} {
    set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# port drivers and loads
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set test [at_mean_arrival tck]

# stream input
set_input_delay {*}$core -max 360 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser[*]}]
set_output_delay {*}$core -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# match output
set_input_delay {*}$core -max 455 [get_ports m_match_ready]
set_input_delay {*}$core -min 0 [get_ports m_match_ready]
set_output_delay {*}$core -max 455 [get_ports {m_match_valid m_match_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {m_match_valid m_match_data[*]}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$reg -max 2250 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test access port, on tck; tdo changes on the falling edge and is taken on the next rising one
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# scan, on the clock of each chain: the last chain is the reg_clk chain, all others are core_clk chains
set core_test [expr {0.4 * $core_period}]
set reg_test [expr {0.4 * $reg_period}]
set chains [llength [get_ports {scan_in[*]}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set reg_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max $reg_test $reg_scan_in
set_input_delay {*}$reg -min 0 $reg_scan_in
set_output_delay {*}$reg -max $reg_test $reg_scan_out
set_output_delay {*}$reg -min 0 $reg_scan_out

# scan enable and test mode reach flops of both scan clocks
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_test $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$reg -max $reg_test -add_delay $test_controls
set_input_delay {*}$reg -min 0 -add_delay $test_controls

# asynchronous resets
# rst_n, reg_rst_n and trst_n assert at any time; only their release is timed, against the clock of the flops that they
# reset, and each is bounded by one period of that clock counted without the tree. rst_n has no budget in the
# specification and arrives at the start of the period at the clock port, not at the registers' mean arrival, because
# its bound also covers the gating of s_axis_tready and m_match_valid, whose output budgets count no tree. the others
# keep their port budgets above. none has a hold check, because a reset synchronizer or the TAP's own reset takes it.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is bounded and has no hold check, for the reason given for rst_n
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
set_false_path -hold -from [get_ports reg_rst_n]
# trst_n is bounded and has no hold check, for the reason given for rst_n
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]
