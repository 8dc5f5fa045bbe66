source $::env(FLOW_DIR)/load.tcl
load_design $results/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set clocks $::env(SCAN_CLOCKS)

# flops to scan flops
# the kit's SDFH has the same QN polarity as DFFHQN, so only SE and SI are new. flops on other clocks (the TAP) and
# flops with an asynchronous control, which have no scan twin, stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $clocks} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# test enables of the gates that synthesis added are tied low; they join scan_en so shift reaches every flop
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]])} {
        error "scan: test enable of [$inst getName] is driven by logic"
    }
    $pin disconnect
    $pin connect $enable
    incr joined
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

set report [open $reports/scan_swap.rpt w]
puts $report "scan flops: $swapped"
puts $report "clock gates joined to $::env(SCAN_ENABLE_PORT): $joined"
puts $report "sequential cells left out of scan: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
save_stage scan
