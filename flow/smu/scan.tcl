# smu scan plan: sixteen chains, each in one clock domain, cfg_clk flops on the last one

# After the floorplan: every functional flop but the reset synchronizers becomes its scan twin
proc insert_scan_flops {} {
    set scan_enable [net_of_port scan_en]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master] || [excluded_from_scan [$inst getName]]} {
            continue
        }
        swap_to_scan $inst [[ord::get_db] findMaster [dict get $::scan_twins $master]] $scan_enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped"
}

proc excluded_from_scan {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# After the first global placement, which may have resized some of them: chains by location. The
# core_clk flops are cut into equal strips from west to east, and each chain runs down its strip and
# back up, so both ends lie near the scan pins on the north edge.
proc stitch_scan_chains {} {
    set core {}
    set cfg {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
            continue
        }
        switch [clock_source [$inst findITerm CLK]] {
            core_clk { lappend core $inst }
            cfg_clk { lappend cfg $inst }
            default { error "scan flop [$inst getName] hangs from no clock port" }
        }
    }

    set core_chains [expr {$::scan_chain_count - 1}]
    set by_x [lsort -integer -index 1 [lmap inst $core {list $inst [lindex [inst_center $inst] 0]}]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $per_chain}]
        set strip [lmap item [lrange $by_x $first [expr {$first + $per_chain - 1}]] {lindex $item 0}]
        stitch_chain [north_loop $strip] "scan_in\[$chain\]" "scan_out\[$chain\]"
        puts "scan: chain $chain, [llength $strip] core_clk flops"
    }
    set chain $::scan_cfg_chain
    stitch_chain [north_loop $cfg] "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan: chain $chain, [llength $cfg] cfg_clk flops"
}
