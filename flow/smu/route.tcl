# smu routing: global route, timing repair on the global routes, antenna repair and detailed route,
# timed at SS and FF

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage clock
pad_cells $lane_pattern $lane_padding
set folder $build/reports/route
file mkdir $folder

# Layers and capacity
set_route_layers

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
set overflow [route_again $folder/congestion.rpt]

# Crowded gcells
# The lane network must leave no gcell over capacity. Where one is left after the repairs, the
# cells around it take a site more padding on each side than the lane network's cells and are
# legalized again, which spreads the pins under it, and the design is routed again. Run r14 left
# one such gcell in the lane network.
set spread_round 0
while {$overflow > 0 && $spread_round < $spread_rounds} {
    set crowded [cells_near_markers $folder/congestion.rpt $spread_margin]
    foreach inst $crowded {
        dpl::set_padding_inst $inst [expr {$lane_padding + 1}] [expr {$lane_padding + 1}]
    }
    claim_region_cells perm
    detailed_placement
    global_connect
    check_placement -verbose
    set overflow [route_again $folder/congestion.rpt]
    incr spread_round
    puts "spread: round $spread_round, [llength $crowded] cells padded, $overflow gcells over capacity"
}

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

# Detailed route, then timing on the extracted wires
detailed_route_stage route $folder
