source $::env(FLOW_DIR)/load.tcl
load_design $results/spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {clock insts} $by_clock {
    if {$clock ni $chain_clocks} {
        error "scan: [llength $insts] scan flops on clock '$clock', which has no chain"
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# each clock's flops are cut into horizontal stripes of equal count, one stripe a chain. a stripe runs west from the
# east edge, where the scan ports are, in its lower half and back east in its upper half.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all -exact $chain_clocks $clock]]
    set insts [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    # chains are stitched even when they run over the limit, which the floorplan check then reports
    if {[llength $insts] > $count * $::env(SCAN_MAX_LENGTH)} {
        puts "Warning: scan: [llength $insts] flops on $clock do not fit $count chains of $::env(SCAN_MAX_LENGTH)"
    }
    set sorted [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set indexes [lsearch -all -exact $chain_clocks $clock]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $sorted] / $count}]
        set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
        set stripe [lrange $sorted $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set outward [lsort -integer -decreasing -index 1 [lrange $stripe 0 $middle-1]]
        set back [lsort -integer -index 1 [lrange $stripe $middle end]]
        set order [lmap item [concat $outward $back] { lindex $item 0 }]

        # a chain never ends on the first stage of a synchronizer, whose capture would be unknown
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [string match $::env(SCAN_SYNC_FIRST) [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: chain on $clock holds only synchronizer stages"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        dict set chains [lindex $indexes $part] [list $clock $order]
    }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# stitching
set offset $::env(SCAN_CHAIN_FIRST)
set table [open $results/scan_chains.tsv w]
set report [open $reports/scan_chains.rpt w]
puts $table "chain\tclock\tposition\tinstance"
dict for {index chain} $chains {
    lassign $chain clock order
    set port [expr {$offset + $index}]

    set scan_in [port_net "$::env(SCAN_IN_PORT)\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [output_net $inst]
    }

    # the RTL ties scan_out low; the tie cell goes and the port takes the chain's last flop
    set scan_out [port_net "$::env(SCAN_OUT_PORT)\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && $old ne $net} {
        foreach pin [$old getITerms] {
            set inst [$pin getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    set position 0
    foreach inst $order {
        puts $table "$port\t$clock\t$position\t[$inst getName]"
        incr position
    }
    puts $report [format "chain %2d  %-8s %5d flops  %s .. %s" $port $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $table
close $report

estimate_parasitics -placement
report_stage stitched
save_stage stitched
