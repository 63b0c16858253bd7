# smu routing: global route, timing repair on the global routes, antenna repair and detailed route,
# timed at SS and FF

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage clock
pad_cells $lane_pattern $lane_padding
set folder $build/reports/route
file mkdir $folder

# Markers in a report of the router, one "violation type" entry each. The global router writes
# its congestion report only when a gcell overflows, so a missing report counts as none; the
# log's final congestion table gives the same figure.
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
# edges over capacity above the stack macros and along the lane region, so every layer keeps less.
# After the repairs, M2 at 0.3 and M4 at 0.15 still left 8 to 13 gcells of the lane network a track
# over, and the detailed router closed r03 in five iterations, so the shares are small.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_adjustments {M2 0.2 M3 0.1 M4 0.05 M5 0.1 M6 0.1 M7 0.1}
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Global route
# The route is kept where it overflows, so that the crowded places can be read from the congestion
# report and the saved database. Detailed routing starts only once the repaired design is routed
# again within the overflow limit of the settings.
global_route -guide_file $build/route.guide -congestion_report_file $folder/congestion.rpt \
    -allow_congestion -verbose
set overflow [count_markers $folder/congestion.rpt]
if {[file exists $folder/congestion.rpt]} {
    file copy -force $folder/congestion.rpt $folder/congestion_global.rpt
}
with_output_to_variable global_lengths { report_wire_length -global_route -summary }

estimate_parasitics -global_routing
report_timing_summary $folder/global
report_worst_paths $folder/global/worst_paths.txt 20
write_summary $folder/global/summary.txt [list stage groute overflow_gcells $overflow \
    wire_length_um [format %.0f [summed_wire_length $global_lengths]] {*}[timing_figures]]
save_stage groute

# Repair on the global routes
# The constraints hold scan_en at 0, and a constant net has no slew, so its tree is built with the
# case analysis lifted and the constraints are read again afterwards. Without it 105 scan enable pins
# of the context registers were left at up to 523 ps against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
read_sdc constraints/func.sdc

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
claim_region_cells perm
detailed_placement
global_connect
check_placement -verbose

# Global route again
# An incremental update of the repaired nets left 20 gcells over where a full route of the same
# placement left 1, and a full route takes 5 s, so the whole design is routed again. Weighted by
# timing it left 8 gcells of the lane network a track over, and without the weights 1, since setup
# was repaired on the first route's wires.
global_route -guide_file $build/route.guide -congestion_report_file $folder/congestion.rpt \
    -allow_congestion -critical_nets_percentage 0 -verbose

set overflow [count_markers $folder/congestion.rpt]
with_output_to_variable global_lengths { report_wire_length -global_route -summary }
estimate_parasitics -global_routing
report_timing_summary $folder/repaired
report_worst_paths $folder/repaired/worst_paths.txt 20
write_summary $folder/repaired/summary.txt [list stage groute_repaired overflow_gcells $overflow \
    wire_length_um [format %.0f [summed_wire_length $global_lengths]] {*}[timing_figures]]
if {$overflow > $route_overflow_limit} {
    save_stage groute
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
