# smu routing: global route, antenna repair and detailed route, timed at SS and FF

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage clock
set folder $build/reports/route
file mkdir $folder

# Markers in a report of the router, one "violation type" entry each
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Total of a wire length summary by layer
proc summed_wire_length {summary} {
    set total 0.0
    foreach {- length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $summary] {
        set total [expr {$total + $length}]
    }
    return $total
}

proc write_summary {file lines} {
    set out [open $file w]
    foreach {name value} $lines {
        puts $out "$name $value"
    }
    close $out
}

proc timing_figures {} {
    set figures [list setup_wns_ps [format %.1f [worst_slack_at max [lindex $::corners 0]]] \
        setup_tns_ps [last_word {report_tns -max -digits 1}]]
    foreach corner $::corners {
        lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack_at min $corner]]
    }
    return $figures
}

# Layers and capacity
# Signals and clocks route on M2 to M7, and M8 and M9 carry only the power grid. M2 keeps a larger
# share in hand for the pin access of the cells below it. The platform's 0.25 on every layer left
# edges over capacity above the stack macros and along the lane region, so the layers above keep less.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_adjustments {M2 0.3 M3 0.15 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Global route
# The route is kept where it overflows, so that the crowded places can be read from the congestion
# report and the saved database. Detailed routing starts only from a route without overflow.
global_route -guide_file $build/route.guide -congestion_report_file $folder/congestion.rpt \
    -allow_congestion -verbose
set overflow [count_markers $folder/congestion.rpt]
with_output_to_variable global_lengths { report_wire_length -global_route -summary }

estimate_parasitics -global_routing
report_timing_summary $folder/global
report_worst_paths $folder/global/worst_paths.txt 20
write_summary $folder/global/summary.txt [list stage groute overflow_gcells $overflow \
    wire_length_um [format %.0f [summed_wire_length $global_lengths]] {*}[timing_figures]]
save_stage groute
if {$overflow > 0} {
    error "global route leaves $overflow gcells over capacity, see $folder/congestion.rpt"
}

# Antennas
set antennas [check_antennas -report_file $folder/antennas_global.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $folder/antennas_global.txt]
}

# Detailed route
# Options that bear on run time alone, such as a limit for trial runs, come from DETAILED_ROUTE_ARGS
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $folder/drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_args
global_connect
run_hook route

# Extraction drops the router's patches, so the database and DEF are written first
save_stage route

set violations [count_markers $folder/drc.rpt]
set antennas [check_antennas -report_file $folder/antennas.txt]
with_output_to_variable routed_lengths { report_wire_length -detailed_route -summary }
set out [open $folder/wire_length.txt w]
puts $out [string trim $routed_lengths]
close $out

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_timing_summary $folder
report_worst_paths $folder/worst_paths.txt 20
write_summary $folder/summary.txt [list stage route route_violations $violations antenna_violations $antennas \
    wire_length_um [format %.0f [summed_wire_length $routed_lengths]] {*}[timing_figures]]
