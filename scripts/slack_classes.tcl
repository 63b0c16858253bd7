# Setup endpoints with negative slack at SS, by class, with the worst path of each class
# (STAGE names the saved stage, CLASSES_OUT the report folder)

source flow/smu/setup.tcl
open_stage $::env(STAGE)
estimate_parasitics -placement
run_hook classes

set east_ports {upd_* res_* fill_* drain_*}

proc port_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    string match fakeram* $cell
}

# First match wins, in the order of the list below
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [get_property [get_property $path_end startpoint_clock] full_name]
    set end_clock [get_property [get_property $path_end endpoint_clock] full_name]
    if {[string match */ENA $end_name] && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
        return clock_gate_enable
    }
    if {$start_clock ne $end_clock} {
        return "${start_clock}_to_${end_clock}"
    }
    if {[get_property $start is_port] && [port_matches $start_name $::east_ports]} {
        return east_input
    }
    if {[get_property $end is_port] && [port_matches $end_name $::east_ports]} {
        return east_output
    }
    if {[is_macro_pin $start] || [is_macro_pin $end]} {
        return sram_pin
    }
    set end_name [string map {\\ {}} $end_name]
    if {[string match *u_lanes.rest_* $end_name]} {
        return lane_sum
    }
    if {[regexp {u_sbox[^/]*\.u_(square|fourth|fifth)\.} $end_name]} {
        return sbox_multiplier
    }
    if {[regexp {u_perm\.(u_lanes\.int_|u_lanes\.ext_|.*u_context|.*u_sbox)} $end_name]} {
        return partial_round_loop
    }
    if {[string match u_walker.* $end_name] || [string match u_hazard.* $end_name]} {
        return walk_step
    }
    return "other_[unit_of $end_name 1]"
}

set path_ends [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set count {}
set worst {}
set worst_end {}
foreach path_end $path_ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set worst_end $class $path_end
    }
}

set folder $::env(CLASSES_OUT)
file mkdir $folder
set out [open $folder/classes.txt w]
puts $out [format "%-28s %9s %12s" class endpoints worst_ps]
foreach class [lsort [dict keys $count]] {
    puts $out [format "%-28s %9d %12.1f" $class [dict get $count $class] [dict get $worst $class]]
}
puts $out [format "%-28s %9d" total [llength $path_ends]]
close $out

foreach class [lsort [dict keys $count]] {
    set path_end [dict get $worst_end $class]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    report_checks -path_delay max -scenes [lindex $::corners 0] -from $start -to $end \
        -fields {slew cap fanout} -digits 1 > $folder/worst_$class.txt
}
puts "classes: [llength $path_ends] endpoints below zero in [dict size $count] classes"
