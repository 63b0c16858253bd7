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
source flow/lib/threshold.tcl
source flow/smu/scan.tcl

# Floorplan
set core_utilization 0.46
set core_aspect 1.6
set core_margin 2.16
set site asap7sc7p5t
set tap_distance 25
set macro_halo 1.08
set macro_channel 10.8
set pin_side_room 4.32
set lane_pattern {u_perm.u_lanes.*}
set lane_density 0.40
set place_density 0.62

# Pins
set east_pin_file flow/smu/east_pins.txt
set east_pin_layers {M4 M6}
set north_pin_layer M5
set north_pin_pitch 0.384

# Threshold flavours: SLVT share kept after placement, and the slack that a swap back to LVT must leave
set slvt_share 0.25
set slvt_margin 20

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chain_count 16
set scan_cfg_chain 15
set scan_cfg_clock cfg_clk
set scan_excluded {u_core_rst_sync.* u_cfg_rst_sync.*}

# Libraries at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt $logic_vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $macro_cells {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set_dont_use $dont_use_cells

# Wire parasitics
# The platform gives M8 and M9 no resistance, which stops power-grid analysis, so they get the
# extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
