# Clock gate groups and their latency

proc gate_above {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_term [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [input_term $inst]
    }
    error "no clock source within 64 cells of [[$iterm getInst] getName]"
}

proc mean_arrival {pins side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# The clock pins of a clock's registers and macros: those under no gate, and those of each gate's group
proc clock_groups {clock} {
    set ungated {}
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
        set clock_pin [$inst findITerm $pin_name]
        if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_source $clock_pin] ne $clock} {
            continue
        }
        set pin [get_pins "[$inst getName]/$pin_name"]
        set gate [gate_above $clock_pin]
        if {$gate eq ""} {
            if {$pin_name eq "clk"} {
                error "[$inst getName] has no clock gate"
            }
            lappend ungated $pin
        } else {
            dict lappend groups [$gate getName] $pin
        }
    }
    list $ungated $groups
}

proc arrival_spread {pins side} {
    set early 1e9
    set late -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    expr {$late - $early}
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
}

# Whether a group comes nearer the target at both corners without the delay of a buffer above it
proc nearer_without {buffer pins target} {
    foreach side {max min} {
        set late [expr {[mean_arrival $pins $side] - [dict get $target $side]}]
        set gain [expr {[get_property [get_pins $buffer/Y] arrival_${side}_rise] \
            - [get_property [get_pins $buffer/A] arrival_${side}_rise]}]
        if {abs($late - $gain) >= abs($late)} {
            return 0
        }
    }
    return 1
}

# Clock pins by the leaf buffer that drives them
proc pins_by_leaf {pins} {
    set leaves [dict create]
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set leaf [get_cells -of_objects $driver]
        if {[string match BUFx* [get_property $leaf ref_name]]} {
            dict lappend leaves [get_full_name $leaf] $pin
        }
    }
    return $leaves
}

# Late gated groups
# A gate whose group comes after the target takes its clock from the input of the buffer that drives
# it, a level up in the same branch, when that brings the group's mean nearer the target at both
# corners (max and min arrivals). Only buffers are passed, never a gate or an inverter. The new load
# makes the buffer's other branches later, so a move stays only if the spread of every register's
# arrival grows by no more than the allowance at either corner. The latest groups go first. Returns
# the number of moves that stayed.
proc raise_late_gates {ungated groups target allowance} {
    set block [ord::get_db_block]
    set all_pins [concat $ungated {*}[dict values $groups]]
    set spread [dict create max [arrival_spread $all_pins max] min [arrival_spread $all_pins min]]
    set order [lsort -real -decreasing -index 1 [lmap {gate pins} $groups {list $gate [mean_arrival $pins max]}]]
    set raised 0
    foreach item $order {
        set gate [lindex $item 0]
        set pins [dict get $groups $gate]
        set clock_pin [[$block findInst $gate] findITerm CLK]
        while {true} {
            set driver [output_term [$clock_pin getNet]]
            if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [[$driver getInst] getName]
            if {![nearer_without $buffer $pins $target]} {
                break
            }
            set lower [$clock_pin getNet]
            move_clock_pin $clock_pin [[input_term [$driver getInst]] getNet]
            set kept 1
            foreach side {max min} {
                set new_spread [arrival_spread $all_pins $side]
                if {$new_spread > [dict get $spread $side] + $allowance} {
                    set kept 0
                }
                dict set spread $side $new_spread
            }
            if {!$kept} {
                move_clock_pin $clock_pin $lower
                foreach side {max min} {
                    dict set spread $side [arrival_spread $all_pins $side]
                }
                puts [format "clock balance: %s stays below %s, spread %.1f and %.1f ps" $gate $buffer \
                    [arrival_spread $all_pins max] [arrival_spread $all_pins min]]
                break
            }
            incr raised
            puts [format "clock balance: %s raised above %s to %.1f ps at SS and %.1f ps at FF, spread %.1f and %.1f ps" \
                $gate $buffer [mean_arrival $pins max] [mean_arrival $pins min] [dict get $spread max] [dict get $spread min]]
        }
    }
    return $raised
}

proc worst_register_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            set slack [get_property $other slack_max]
            if {$slack ne "INF" && $slack ne ""} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Leaf sizes
# A leaf buffer whose registers' mean arrival lies more than the window from the target takes the
# size, from the list, that brings that mean nearest the target, counting SS and FF alike. A size
# moves a leaf by a few picoseconds, where a delay cell moves it by a whole cell. The new size stays
# only if the worst setup slack at the leaf's registers stays above the margin, or no worse than it
# was. Returns the leaves resized.
proc size_clock_leaves {pins target masters window margin} {
    set resized {}
    dict for {leaf leaf_pins} [pins_by_leaf $pins] {
        if {abs([mean_arrival $leaf_pins max] - [dict get $target max]) <= $window} {
            continue
        }
        set original [get_property [get_cells $leaf] ref_name]
        set floor [expr {min($margin, [worst_register_slack $leaf_pins])}]
        set best $original
        set best_cost 1e9
        foreach master $masters {
            replace_cell $leaf $master
            set cost 0.0
            foreach side {max min} {
                set cost [expr {$cost + abs([mean_arrival $leaf_pins $side] - [dict get $target $side])}]
            }
            if {$cost < $best_cost - 0.5} {
                set best $master
                set best_cost $cost
            }
        }
        replace_cell $leaf $best
        if {$best ne $original && [worst_register_slack $leaf_pins] < $floor} {
            replace_cell $leaf $original
            set best $original
        }
        if {$best ne $original} {
            lappend resized $leaf
        }
    }
    return $resized
}

# Buffers below late gates
# A late gate that drives a single buffer, and through it a few registers, drives them itself when
# that brings the group nearer the target at both corners. An SRAM's gate keeps its buffer: the
# estimate does not see the long wire to the macro's clock pin, and without the buffer that pin came
# 110 ps late on the extracted wires (run r48). Returns the buffers removed.
proc drop_gate_buffers {groups target most} {
    set block [ord::get_db_block]
    set dropped 0
    dict for {gate pins} $groups {
        set output [[$block findInst $gate] findITerm GCLK]
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength $pins] > $most || [string match */clk [get_full_name [lindex $pins 0]]]} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUFx* [[$buffer getMaster] getName]]} {
            continue
        }
        set name [$buffer getName]
        if {![nearer_without $name $pins $target]} {
            continue
        }
        set lower [[output_term $buffer] getNet]
        foreach iterm [$lower getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lower
        estimate_parasitics -placement
        incr dropped
        puts [format "clock balance: %s drives its registers without %s, %.1f ps at SS and %.1f ps at FF" \
            $gate $name [mean_arrival $pins max] [mean_arrival $pins min]]
    }
    return $dropped
}
