# Clock arrival of every clock sink of a saved stage at one corner, with the clock gate above it and
# the buffers between. STAGE names the stage and CORNER the corner, alone in the session, so that no
# arrival mixes corners. The ECO stage is read with its extracted wires, earlier ones with estimates.
# Writes reports/STAGE/clock_sinks_CORNER.csv, which scripts/clock_groups.py sums up.

set corner $::env(CORNER)
set corners $corner
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE)
set_propagated_clock [all_clocks]
if {$::env(STAGE) eq "eco"} {
    read_spef -corner $corner $build/eco.spef
} else {
    estimate_parasitics -placement
}
run_hook path_slack

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc sink_kind {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[is_clock_gate $inst]} {
        return [expr {[string match spare_* $name] ? "spare_gate" : "gate"}]
    }
    return [expr {[string match spare_* $name] ? "spare_register" : "register"}]
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "clock latency: no arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Walk down from the clock ports. A gate starts a new branch, and the buffer count restarts below it.
set out [open $build/reports/$::env(STAGE)/clock_sinks_$corner.csv w]
puts $out "sink,kind,clock,branch,levels,driver,x_um,y_um,arrival_ps"
set sinks 0
foreach clock {core_clk cfg_clk} {
    set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] $clock 0 $clock]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net branch levels driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lassign [inst_center $inst] x y
            if {[is_buffer_cell $inst]} {
                set next [[output_term $inst] getNet]
                puts $out [format "%s,buffer,%s,%s,%d,%s,%.2f,%.2f,%.1f" [$inst getName] $clock $branch $levels $driver \
                    [to_microns $x] [to_microns $y] [pin_arrival $iterm]]
                lappend queue [list $next $branch [expr {$levels + 1}] [$inst getName]]
                continue
            }
            if {$iterm ne [clock_pin_of $inst]} {
                error "clock latency: [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock pin"
            }
            puts $out [format "%s,%s,%s,%s,%d,%s,%.2f,%.2f,%.1f" [$inst getName] [sink_kind $inst] $clock $branch $levels $driver \
                [to_microns $x] [to_microns $y] [pin_arrival $iterm]]
            incr sinks
            if {[is_clock_gate $inst]} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend queue [list $gated [$inst getName] 0 [$inst getName]]
                }
            }
        }
    }
}
close $out
puts "clock latency: $sinks clock sinks at $corner"
