# Hold buffers of the routed ECO stage by the path class they serve: shift paths inside one leaf, one
# clock gate branch, across branches or clocks, paths from ports, functional paths and macro inputs.
# Writes a table and one line a buffer to reports/eco. The walks come from flow/lib/scan.tcl.

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}

# Pins and ports at the far end of a string of buffers
proc path_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst]} {
            set next [[output_term $inst] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[path_sinks $next]
            }
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# The pin or port that starts a string of buffers
proc path_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_term $net]
        if {$driver eq ""} {
            return [lindex [$net getBTerms] 0]
        }
        set inst [$driver getInst]
        if {![is_buffer_cell $inst]} {
            return $driver
        }
        set net [[input_term $inst] getNet]
    }
    error "no source within 64 buffers of [$net getName]"
}

# Clock gate that a flop hangs on (or the clock port where no gate is between), and its leaf net
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_term $net]
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[input_term $inst] getNet]
    }
    error "no clock source within 64 cells of [$flop getName]"
}

# A buffer's output by the worst hold path through it: from a port, from the other clock or within
# one clock
proc hold_path_class {pin} {
    set ::path_ends [list {} {}]
    set path ""
    foreach candidate [find_timing_paths -through $pin -path_delay min] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq ""} {
        return functional_untimed
    }
    set start [get_property $path startpoint]
    set ::path_ends [list [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    if {[get_property $start is_port]} {
        return port_input
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return functional_across_clocks
    }
    return functional
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_class {sink source buffer} {
    if {[string match *dbBTerm* $sink]} {
        return port_output
    }
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro_input
    }
    if {$pin ne "SI"} {
        return [hold_path_class [get_pins [iterm_name [output_term $buffer]]]]
    }
    if {[string match *dbBTerm* $source]} {
        return shift_from_port
    }
    set launch [$source getInst]
    if {[$launch findITerm CLK] eq "NULL"} {
        return shift_from_[[$launch getMaster] getName]
    }
    if {[clock_source [$launch findITerm CLK]] ne [clock_source [$inst findITerm CLK]]} {
        return shift_across_clocks
    }
    if {[clock_branch $launch] ne [clock_branch $inst]} {
        return shift_across_branches
    }
    if {[[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        return shift_one_branch_across_leaves
    }
    return shift_one_leaf
}

proc report_hold_buffers {pattern file} {
    set counts [dict create]
    set out [open $file w]
    puts $out "buffer,class,source,sink,clock_skew_ff_ps,path_start,path_end"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set source [path_source [[input_term $inst] getNet]]
        set classes {}
        set ::path_ends [list {} {}]
        foreach sink [path_sinks [[output_term $inst] getNet]] {
            set class [sink_class $sink $source $inst]
            if {$class ni $classes} {
                lappend classes $class
            }
            set first_sink $sink
        }
        set class [join [lsort $classes] +]
        dict incr counts $class
        set skew ""
        if {$class in {shift_one_leaf shift_one_branch_across_leaves shift_across_branches shift_across_clocks}} {
            set launch [[$source getInst] getName]
            set capture [[$first_sink getInst] getName]
            set skew [format %.1f [expr {[get_property [get_pins $capture/CLK] arrival_min_rise] \
                - [get_property [get_pins $launch/CLK] arrival_min_rise]}]]
        }
        set source_name [expr {[string match *dbBTerm* $source] ? [$source getName] : [iterm_name $source]}]
        set sink_name [expr {[string match *dbBTerm* $first_sink] ? [$first_sink getName] : [iterm_name $first_sink]}]
        puts $out "[$inst getName],$class,$source_name,$sink_name,$skew,[join $::path_ends ,]"
    }
    close $out
    set total 0
    set classes {shift_one_leaf shift_one_branch_across_leaves shift_across_branches shift_across_clocks
        shift_from_port port_input functional functional_across_clocks macro_input port_output}
    foreach class [concat $classes [lsort [lmap class [dict keys $counts] {
            expr {$class in $classes ? [continue] : $class}}]]] {
        set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
        puts [format "hold buffers: %-40s %6d" $class $count]
        incr total $count
    }
    puts [format "hold buffers: %-40s %6d" total $total]
}

report_hold_buffers hold* $build/reports/eco/hold_buffers.csv
