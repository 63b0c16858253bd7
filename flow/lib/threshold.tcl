# Threshold flavour share

proc is_slvt {master} {
    string match *_ASAP7_75t_SL [$master getName]
}

proc core_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

# Worst setup slack at the outputs of an instance
proc output_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    return $worst
}

# Swaps SLVT cells with the most slack to their LVT twins until at most the given share of cells is
# SLVT, and never where the slack would drop under the margin
proc limit_slvt_share {share margin} {
    set cells [core_cells]
    set slvt {}
    foreach inst $cells {
        if {[is_slvt [$inst getMaster]]} {
            lappend slvt $inst
        }
    }
    set excess [expr {[llength $slvt] - int($share * [llength $cells])}]
    set ranked {}
    foreach inst $slvt {
        lappend ranked [list [output_slack $inst] $inst]
    }
    set swapped 0
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        lassign $item slack inst
        if {$excess <= 0 || $slack < $margin} {
            break
        }
        set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]]
        if {$twin eq "NULL" || [output_slack $inst] < $margin} {
            continue
        }
        set old [$inst getMaster]
        $inst swapMaster $twin
        if {[output_slack $inst] < $margin} {
            $inst swapMaster $old
            continue
        }
        incr swapped
        incr excess -1
    }
    set count 0
    foreach inst $cells {
        if {[is_slvt [$inst getMaster]]} {
            incr count
        }
    }
    puts [format "threshold: %d SLVT cells swapped to LVT, SLVT now %.1f%% of %d cells" $swapped \
        [expr {100.0 * $count / [llength $cells]}] [llength $cells]]
}
