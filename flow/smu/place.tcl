# smu placement: global placement, scan stitching, detailed placement and timing at SS

source flow/smu/setup.tcl
open_stage floorplan

# Global placement
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Scan chains by the flops' places
stitch_scan_chains
global_connect
check_constraints
save_stage global

# Port buffers and design rules
# Every port that switches gets a buffer, and repair builds the trees for long and wide nets
# (scan_en reaches every scan flop).
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_R
repair_design
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Threshold share
# Timing-driven placement upsizes to SLVT freely, so cells with slack to spare go back to their LVT
# twins (same footprint) until the share leaves room for the clock tree and later repairs.
estimate_parasitics -placement
limit_slvt_share $slvt_share $slvt_margin
run_hook detail_place

# Checks and reports
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement
report_timing_summary $build/reports/place
report_worst_paths $build/reports/place/worst_paths.txt 20
report_cells_by_unit $build/reports/place/units.txt
report_cells_by_unit $build/reports/place/units_depth2.txt 2
report_region_density lanes $build/reports/place/lanes.txt 5.4
report_design_area > $build/reports/place/area.txt
save_stage place
