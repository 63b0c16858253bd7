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

# Buffers and inverters that a chain or a clock tree passes through
proc is_buffer_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUFx* $master] || [string match HB*x* $master] || [string match INVx* $master]}
}

# The driver of a net, or the output of a cell
proc output_term {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# Scan flops of a clock tree in shift order, the spare clusters left out. A depth-first walk from the
# clock port gives every run of flops on one leaf net together, and neighbouring leaves share the
# deepest buffer that they can, so the clock path that a shift link does not share stays short. At
# each fork the later branch goes first, so that most links between branches shift from a later
# clock to an earlier one.
proc clock_tree_order {net} {
    set leaf {}
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_scan_flop $inst]} {
            if {$pin eq "CLK"} {
                lappend leaf $inst
            }
        } elseif {[string match spare_* [$inst getName]]} {
            continue
        } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK" || [is_buffer_cell $inst]} {
            set next [[output_term $inst] getNet]
            if {$next ne "NULL"} {
                set group [clock_tree_order $next]
                if {$group ne ""} {
                    lappend groups $group
                }
            }
        }
    }
    if {$leaf ne ""} {
        lappend groups [nearest_neighbour_path $leaf]
    }
    set timed {}
    foreach group $groups {
        set sum 0.0
        foreach inst $group {
            set sum [expr {$sum + [dict get $::scan_arrival $inst]}]
        }
        lappend timed [list [expr {$sum / [llength $group]}] $group]
    }
    set order {}
    foreach item [lsort -real -decreasing -index 0 $timed] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

# A short path through the flops of one leaf net, from the west end or from the one nearest to a
# given instance
proc nearest_neighbour_path {insts {from ""}} {
    set left [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[inst_center $inst]}]]
    set path {}
    set current [lindex $left 0]
    set left [lrange $left 1 end]
    if {$from ne ""} {
        set left [linsert $left 0 $current]
        lassign [inst_center $from] x y
        set nearest [lindex [lsort -integer -index 0 [lmap item $left {
            list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lsearch -exact $left $item]
        }]] 0 1]
        set current [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
    }
    while {1} {
        lappend path [lindex $current 0]
        if {$left eq ""} {
            break
        }
        lassign [lrange $current 1 2] x y
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $path
}

# The net that feeds the first flop of a chain from its scan_in port, through the port's buffers
proc chain_head_net {scan_in} {
    set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[is_buffer_cell $inst]} {
                set next [[output_term $inst] getNet]
            }
        }
        if {$next eq ""} {
            error "$scan_in reaches no scan flop"
        }
        set net $next
    }
    error "$scan_in passes more than 64 buffers"
}

# The input that the last flop of a chain drives toward its scan_out port: the pin of the last buffer
# that serves the port alone, or the port itself. A buffer that also drives logic belongs to the
# flop's functional net, so it stays on that flop when the chain is linked anew.
proc chain_tail_term {scan_out} {
    set term [[ord::get_db_block] findBTerm $scan_out]
    set net [$term getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_term $net]
        if {$driver eq ""} {
            error "$scan_out has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] || [load_count $net] > 1} {
            return $term
        }
        if {![is_buffer_cell $inst]} {
            error "$scan_out is driven by [$inst getName], which is neither a buffer nor a scan flop"
        }
        set term [input_term $inst]
        set net [$term getNet]
    }
    error "$scan_out passes more than 64 buffers"
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Buffers and inverters left without loads, up to the first cell that still drives something. Nets
# go by name, since a net can be listed twice and is gone after its first visit.
proc remove_unloaded_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    while {$names ne ""} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        set driver [output_term $net]
        if {$loaded || $driver eq "" || ![is_buffer_cell [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set input [[input_term $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    return $removed
}

# A flop whose data comes straight from a flop of another clock samples that clock's domain
proc samples_other_clock {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [output_term $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
        }
        if {![is_buffer_cell $source]} {
            return 0
        }
        set net [[input_term $source] getNet]
    }
    return 0
}

# Links flops from a head net to a tail pin or port, each QN on the next SI
proc link_chain {flops head tail} {
    set previous $head
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [net_of_pin $flop QN]
    }
    $tail disconnect
    $tail connect $previous
}

# The spare flops go at the end of the shift order, cluster after cluster along a short path from
# the last functional flop, so that no functional flop's scan input comes from a spare flop.
# Sign-off's equivalence check cannot decide a spare flop that feeds a functional flop's scan input:
# 43 of the 44 such flops were left undecided in run r18, whether or not repair had buffered the
# link, while every spare flop that fed another spare flop or a scan output was decided.
proc append_spare_flops {order clock} {
    set block [ord::get_db_block]
    set gates {}
    foreach gate [instances_matching spare_*_gate0] {
        if {[clock_source [$gate findITerm CLK]] eq $clock} {
            lappend gates $gate
        }
    }
    if {$gates eq ""} {
        return $order
    }
    set path [nearest_neighbour_path $gates [lindex $order end]]
    foreach gate $path {
        set cluster [string range [$gate getName] 0 end-[string length _gate0]]
        for {set flop 0} {[set inst [$block findInst ${cluster}_flop$flop]] ne "NULL"} {incr flop} {
            lappend order $inst
        }
    }
    return $order
}
