# smu slew and hold ECO on the routed database: drivers whose nets miss the slew or capacitance limit
# on the extracted wires are sized up, hold ends under the margin take a delay cell, and only their
# nets are routed again

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage eco
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}
set folder $build/reports/slew
file mkdir $folder

# Drivers to size
# The ECO stage repairs slew with a margin on the global routes, but a detailed route can still run
# a net past the limit (run r43: an SRAM data input net at 320.6 ps against 320 ps at SS). The
# driver of each net that misses on the extracted wires takes the next drive strength of its
# family in the same threshold flavour.
proc stronger_cell {master} {
    if {![regexp {^([A-Za-z0-9]+)x(p?)(\d+)f?_ASAP7_75t_([A-Z]+)$} $master - family fraction digits flavour]} {
        error "slew ECO: no drive strength in the cell name $master"
    }
    set strength [expr {$fraction eq "p" ? "0.$digits" : $digits}]
    set best ""
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${family}x(p?)(\\d+)f?_ASAP7_75t_$flavour\$" $name - other_fraction other_digits]} {
            continue
        }
        set other [expr {$other_fraction eq "p" ? "0.$other_digits" : $other_digits}]
        if {$other > $strength && ($best eq "" || $other < $best_strength)} {
            set best $name
            set best_strength $other
        }
    }
    return $best
}

proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} [read $in]]
    close $in
    set names {}
    foreach {- pin} $pins {
        lappend names $pin
    }
    return [lsort -unique $names]
}

set block [ord::get_db_block]
set resized {}
foreach pin_name [electrical_violators $folder/before.txt] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "slew ECO: the net of $pin_name has [llength $driver] drivers"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        error "slew ECO: $master at [$inst getName] has no stronger cell"
    }
    if {$inst ni $resized} {
        lappend resized $inst
        puts "slew ECO: $pin_name, [$inst getName] $master to $stronger"
    }
}

# Hold ends left by the ECO stage
# The ECO stage repairs hold on the route stage's wires, and its own route can leave an end under
# its margin (run r46: a scan link between two spare clusters at +2.0 ps at FF in the flow and
# -1.0 ps in sign-off). Each end under that margin at FF on the extracted wires takes one delay cell
# in front of its pin.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 100 \
        -slack_max $eco_hold_margin -sort_by_slack] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {$pin ni $hold_pins} {
        lappend hold_pins $pin
        puts [format "slew ECO: hold at FF %.1f ps at %s" [get_property $path_end slack] $pin]
    }
}

# Resize and route
# Cells that are placed stay where they are, so that the router keeps their wires, and only the
# sized cells and the new delay cells are legalised.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_route_layers
global_route -start_incremental -allow_congestion
foreach inst $resized {
    replace_cell [$inst getName] [stronger_cell [[$inst getMaster] getName]]
}
foreach pin $hold_pins {
    lassign [inst_center [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [to_microns $x] [to_microns $y]] -buffer_name hold_end -net_name hold_end
}
claim_region_cells perm
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
clear_route_markers $folder/congestion.rpt
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
puts "slew ECO: [llength $resized] cells sized, [llength $hold_pins] delay cells, [route_report_overflow $folder/congestion.rpt] gcells over capacity"

detailed_route_stage slew $folder
set left [electrical_violators $folder/after.txt]
if {[llength $left] > 0} {
    error "slew ECO: [llength $left] pins still over the limit, see $folder/after.txt"
}
