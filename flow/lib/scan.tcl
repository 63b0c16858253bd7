# Scan flop swap and chain stitching on the database (the placer has no scan commands)

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net on an instance pin, made if the pin is open
proc net_of_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replaces a flop by its scan twin of the same name, pins D, CLK and QN kept, SE on the enable.
# ASAP7's scan flop stores the complement like the plain one (QN = !D with SE low), so no inverter
# is needed at either side.
proc swap_to_scan {inst twin scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    return $scan
}

# The port that a clock pin hangs from, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A loop that starts and ends at the north edge: down the west half of the group, back up the east half
proc north_loop {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[inst_center $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    lmap item [concat $down $up] {lindex $item 0}
}

# Chain order: scan_in to SI, each QN to the next SI, the last QN to scan_out. The output port leaves
# the constant that synthesis tied it to.
proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set previous [net_of_port $scan_in]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [net_of_pin $flop QN]
    }
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
}
