# smu placement: global placement, scan stitching, repair and detailed placement at SS

source flow/smu/setup.tcl
open_stage floorplan
pad_cells $lane_pattern $lane_padding

# Global placement
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# SRAM clock gates
# Each macro's clock gate goes beside the macro's clock pin, just outside the halo, so that the gated
# clock net stays a few microns long. Legalization below settles it on a row.
set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm clk]
    set gate [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$macro getName] clock pin is driven by [$gate getName], not by a clock gate"
    }
    set pin_box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

# Spare cells
# Every spare is placed fixed. The flops and their clock gates are left without dont_touch, since the
# stitch connects their scan inputs and the tree builder their clock pins.
place_spare_clusters

# Scan chains by the flops' places
stitch_scan_chains
global_connect
hold_spare_gates

# The constraints time the spare clock gates as open, so they are read again now that the gates exist
read_sdc constraints/func.sdc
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
