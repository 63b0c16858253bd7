# smu ECO on the routed database: hold and setup repaired on the extracted wires of the route stage,
# with only the new and resized cells placed, and only their nets routed again

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage route
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
set folder $build/reports/eco
file mkdir $folder
report_timing_summary $folder/before

# Cells that are placed now stay where they are, so that the router keeps their wires
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Repair
# Hold at FF on the global routes reads 20 to 30 ps from the extracted wires in either direction, so
# the route stage ends a few ps under hold on some paths into the walker and the node port, whose
# clocks come late from their gates. On the extracted wires the repair keeps a margin for sign-off's
# own extraction, which read hold 2 ps worse than the flow in run r05.
set_route_layers
global_route -start_incremental -allow_congestion

# Scan enable tree
# The spreading of crowded gcells in the route stage comes after that stage's repair of the scan
# enable tree, and run r15 left 19 scan enable pins of the lane network at 339 ps against the
# 320 ps limit. The constraints hold scan_en constant, which leaves its nets without a slew, so the
# tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
read_sdc constraints/func.sdc

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
claim_region_cells perm
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion.rpt

detailed_route_stage eco $folder
