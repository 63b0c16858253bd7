# smu clock trees: both clocks from the north centre, built to the same insertion delay, then setup
# repair at SS and hold repair at SS and FF

set corners {ss ff}
source flow/smu/setup.tcl
open_stage place
pad_cells $lane_pattern $lane_padding
set block [ord::get_db_block]

# Trees
# Tree wires are priced on the layer where the trunks run. Each SRAM clock pin sits behind its own
# clock gate, and the tree builder joins the gate's input early by the delay behind it, so the macros
# are clocked within 16 ps of the registers' mean latency (run r14). Taken off the net for the build
# and given a buffer each from a leaf's input afterwards, ungated macros came out 40 ps late.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Same insertion delay
# Paths between core_clk and cfg_clk are single-cycle, but the cfg_clk tree (67 registers) comes out
# over 200 ps earlier than the core_clk tree. Buffers go in at the cfg_clk port until the mean
# latencies at the registers agree within half a buffer delay. The mean is the one that the
# constraints take for the port budgets.
set ::clock_tree_built 1
set core_latency [mean_clock_arrival core_clk ss]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [to_microns [$port_box yMin]]
set cfg_latency [mean_clock_arrival cfg_clk ss]
set added 0
set step 0
while {$core_latency - $cfg_latency > $step / 2 && $added < 40} {
    insert_buffer -net [$cfg_net getName] -buffer_cell $clock_delay_buffer \
        -location [list $port_x [expr {$port_y - 4.0 - 0.54 * $added}]] \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    estimate_parasitics -placement
    set latency [mean_clock_arrival cfg_clk ss]
    set step [expr {$latency - $cfg_latency}]
    set cfg_latency $latency
    incr added
}
puts [format "clock: core_clk %.1f ps, cfg_clk %.1f ps at SS, %d delay buffers on cfg_clk" \
    $core_latency $cfg_latency $added]

# Port budgets now count from the built trees, so the constraints are read again
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Scan chains in the order of the trees, and buffers for the longer links that this makes at the
# ends of the chains
restitch_scan_chains
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Setup at SS, then hold at both corners
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin
claim_region_cells perm
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Threshold share
estimate_parasitics -placement
limit_slvt_share $slvt_share $slvt_margin
run_hook clock

estimate_parasitics -placement
report_stage clock
save_stage clock
