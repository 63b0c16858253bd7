# smu block settings, read by every layout stage

set design smu
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

source flow/smu/cells.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/routing.tcl
source flow/lib/threshold.tcl
source flow/lib/spares.tcl
source flow/smu/scan.tcl

# Floorplan
# Core outline, fixed at RTL freeze from 46% utilization of the frozen netlist at an aspect of 1.6:
# cells 15,011.3 um2 and macros 11,539.1 um2 gave 190.08 x 304.56 um, 45.9% (run r06)
set frozen_core {190.080 304.560}
# Targets that the floorplan check holds the outline to: starting utilization and height over width
set core_utilization 0.46
set core_aspect 1.6
set core_margin 2.16
set site asap7sc7p5t
set tap_distance 25
set macro_halo 1.08
set macro_channel 10.8
set pin_side_room 4.32
set perm_pattern {u_perm.*}
set lane_pattern {u_perm.u_lanes.*}
# The lane network has no region of its own: it stands in the permutation core's
set lane_region perm

# The permutation core fills 45% of its fence. With a site of padding on each side of every cell,
# 55% left the fence fuller than the placement density, and 48% left no room for the half-density
# grid columns below. That density leaves room for the buffers of the clock stage, which add about 6
# points in the lane network. With two sites of padding on the lane network, 0.58 was below what the
# padded cells need, and 0.62 places them.
set perm_density 0.45
set place_density 0.62

# The lane network packed to 72-85% in 5.4 um bins and overflowed M2 at global route. A site of padding
# on each side of its cells in every legalization, with the half-density grid columns of the
# floorplan, held its bins to 66% after the clock tree and 69% after routing, but 1 to 4 gcells in
# its middle stayed a track over after the repairs (runs r04 and r06). Two sites left none, with the
# bins at 62% after the clock tree.
set lane_padding 2
set strap_column_width 1.14
set strap_column_density 50

# Pins
set east_pin_file flow/smu/east_pins.txt
set east_pin_layers {M4 M6}
set north_pin_layer M5
set north_pin_pitch 0.384

# Threshold flavours: SLVT share kept after placement, and the slack that a swap back to LVT must leave
set slvt_share 0.25
set slvt_margin 20

# Timing repair: setup slack kept in hand after placement and after the clock tree, hold slack at
# both corners
set place_setup_margin 10
set clock_setup_margin 5
set route_setup_margin 5
set hold_margin 5

# Hold at FF on global routes reads 20 to 30 ps worse than on the extracted wires of the same route,
# so the repair there keeps no margin. At a margin of exactly 0 the repair also pads every end that
# meets hold narrowly, for coupling that sign-off does not model: 2,211 buffers in release 2.1 and
# 2,208 in run r38. Just under 0 it leaves them out, and the ECO stage mends what the extracted
# wires show.
set route_hold_margin -0.5

# The ECO on the extracted wires of the routed block keeps this much setup and hold slack in hand
set eco_setup_margin 3
set eco_hold_margin 5

# Slew and load kept in hand by the repair on global routes, since extraction reads the scan enable
# tree slower than the estimate
set route_slew_margin 20

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Global router's reserve on each layer. M2 keeps a larger share in hand for the pin access of the
# cells below it. The platform's 0.25 on every layer left edges over capacity above the stack macros
# and along the lane region, so every layer keeps less.
# After the repairs, M2 at 0.3 and M4 at 0.15 still left 8 to 13 gcells of the lane network a track
# over, and the detailed router closed r03 in five iterations, so the shares are small.
set route_adjustments {M2 0.2 M3 0.1 M4 0.05 M5 0.1 M6 0.1 M7 0.1}

# Gcells that may stay a track over the global router's reserve when detailed routing starts. The
# repaired lane network kept 1 to 8 such gcells in every trial, each with free tracks under the
# reserve, and the detailed router must then end with no violation.
set route_overflow_limit 8

# Cells within this many microns of a gcell left over capacity get a site more of padding, for up
# to this many rounds of legalization and global routing
set spread_margin 2.7
set spread_rounds 3

# Clock trees
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_delay_buffer BUFx2_ASAP7_75t_R
# Leaf sizes for balancing, with the steps between the tree's own sizes, and the window about the
# target within which a leaf keeps its size
set clock_leaf_window 10.0
set clock_leaf_buffers [lmap size {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {string cat $size _ASAP7_75t_R}]

# Scan
set scan_chain_count 16
set scan_cfg_chain 15
set scan_cfg_clock cfg_clk
set scan_excluded {u_core_rst_sync.* u_cfg_rst_sync.*}

# Spare cells
# Clusters for metal-only changes, one on a grid cell of the core and one more at each control unit,
# so that every register has a cluster within the radius. Each cluster has a row of four scan flops
# behind their own clock gate and a row of gates with their tie cells. NOR and OAI inputs are tied
# high and all others low, so that no stack conducts.
set spare_radius 25
set spare_fill_distance 23
set spare_search 8
# Room for a cluster is judged over the cells within half a density bin around it
set spare_window 2.7
set spare_flop_row {gate ICGx1_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 4}
set spare_gate_row {
    tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1 inv INVx2_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 2
    nand NAND2x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 2 aoi AOI22x1_ASAP7_75t_R 1 oai OAI22x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1 ao AO22x1_ASAP7_75t_R 1
}
set spare_tied_high {nor oai}
# The target check's density bin. A cluster lifts such a bin about 10 points, so a cluster keeps clear
# of every bin, on any of the check's four grids, that holds a lane network cell and of the bins next
# to it. Only a unit or fill cluster that finds no other room within reach goes into one.
set spare_lane_bin 5.4
# The intake and the node port spread over the block, so their clusters go to the centre of their
# registers east of the permutation core's fence, by the east edge, and not into the fence
set spare_side_fence perm
set spare_unit_sides {intake east nodeport east}
# The register block's cluster is on cfg_clk and the cfg chain
set spare_units {
    regs u_regs.* cfg_clk
    intake u_intake.* core_clk
    nodeport u_nodeport.* core_clk
    walker u_walker.* core_clk
    hazard u_hazard.* core_clk
    seq0 u_seq0.* core_clk
    seq1 u_seq1.* core_clk
    context u_perm.g_context* core_clk
}

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}

# The fakeram views are typical only and serve every corner. A library name can be read once, so each
# corner after the first reads a copy in the build folder with the corner added to the name.
proc macro_liberty {macro corner} {
    set original $::platform/lib/NLDM/$macro.lib
    if {$corner eq [lindex $::corners 0]} {
        return $original
    }
    file mkdir $::build/liberty
    set copy $::build/liberty/${macro}_$corner.lib
    set in [open $original]
    set text [read $in]
    close $in
    set out [open $copy w]
    puts -nonewline $out [regsub "library\\($macro\\)" $text "library(${macro}_$corner)"]
    close $out
    return $copy
}

# Placement times the slow corner alone. The clock stage sets corners to {ss ff} before it sources
# this file, so that hold is repaired at the fast corner too.
if {![info exists corners]} {
    set corners ss
}
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_*.lib]
    foreach vt $logic_vts {
        foreach group {INVBUF SIMPLE AO OA} {
            # RVT SIMPLE comes in two issues at FF, and the older one matches the SS issue
            set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro $macro_cells {
        read_liberty -corner $corner [macro_liberty $macro $corner]
    }
}
set_dont_use $dont_use_cells

# Wire parasitics
# The platform gives M8 and M9 no resistance, which stops power-grid analysis, so they get the
# extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
