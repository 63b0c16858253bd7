# smu placement: global placement, scan stitching, repair and detailed placement at SS

source flow/smu/setup.tcl
open_stage floorplan
pad_cells $lane_pattern $lane_padding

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
claim_region_cells perm
detailed_placement

# Setup repair
# Clocks are still ideal, so the margin keeps room for the skew of the trees to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
claim_region_cells perm
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Threshold share
# Repair upsizes to SLVT freely, so cells with slack to spare go back to their LVT twins (same
# footprint) until the share leaves room for the clock tree and its repairs.
estimate_parasitics -placement
limit_slvt_share $slvt_share $slvt_margin
run_hook detail_place

# Checks and reports
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement
report_stage place
save_stage place
