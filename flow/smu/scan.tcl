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

# After the clock trees: the same chains again in the order of the trees (clock_tree_order), the
# core_clk flops cut into equal lengths. Stitched by location, neighbours on a chain hung on different
# clock gates, and the skew and derate of the unshared clock paths took about 4,700 hold buffers
# (run r07). The ports' buffers stay, and buffers that fed only the old links go.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set ::scan_arrival [dict create]
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict set ::scan_arrival $inst [clock_arrival $inst]
        }
    }

    # Chain ends, then the old links
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lappend heads [chain_head_net "scan_in\[$chain\]"]
        lappend tails [chain_tail_term "scan_out\[$chain\]"]
    }
    set old_nets {}
    foreach tail $tails {
        lappend old_nets [[$tail getNet] getName]
    }
    dict for {inst arrival} $::scan_arrival {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
            $iterm disconnect
        }
    }

    set core [append_spare_flops [clock_tree_order [[$block findBTerm core_clk] getNet]] core_clk]
    set cfg [append_spare_flops [clock_tree_order [[$block findBTerm $::scan_cfg_clock] getNet]] $::scan_cfg_clock]
    if {[llength $core] + [llength $cfg] != [dict size $::scan_arrival]} {
        error "the clock trees reach [expr {[llength $core] + [llength $cfg]}] of [dict size $::scan_arrival] scan flops"
    }

    # Equal lengths, with no chain ending on a flop that samples the other clock
    set core_chains [expr {$::scan_chain_count - 1}]
    set first 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set next [expr {int(round(double([llength $core]) * ($chain + 1) / $core_chains))}]
        while {$next < [llength $core] && [samples_other_clock [lindex $core [expr {$next - 1}]]]} {
            incr next
        }
        set flops [lrange $core $first [expr {$next - 1}]]
        link_chain $flops [lindex $heads $chain] [lindex $tails $chain]
        puts "scan: chain $chain, [llength $flops] core_clk flops in clock tree order"
        set first $next
    }
    set chain $::scan_cfg_chain
    link_chain $cfg [lindex $heads $chain] [lindex $tails $chain]
    puts "scan: chain $chain, [llength $cfg] cfg_clk flops in clock tree order"
    puts "scan: [remove_unloaded_buffers $old_nets] buffers of the old links removed"
}
