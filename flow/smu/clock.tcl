# smu clock trees: both clocks from the north centre, built to the same insertion delay, then setup
# repair at SS and hold repair at SS and FF

set corners {ss ff}
source flow/smu/setup.tcl
open_stage place
pad_cells $lane_pattern $lane_padding
set block [ord::get_db_block]

# Gates outside the fence
# The tree builder moves gates towards its trunks, and with the fence lifted below it would move
# those of other units into it. They stay where placement put them, by their enable logic.
set held_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        lappend held_gates $inst
    }
}
set gate_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]

# Fence lifted for the tree
# The tree's cells join no group, so with the fence in place every leaf buffer of a register inside
# it was legalized to the fence's edge. That left a row of leaves on the top edge, the worst IR node
# of release 2.1, and nets of up to 105 um from the west edge to leaves by the east edge, which
# routed 40 to 50 ps later than estimated (run r35). The fence and its group are made again after
# the build, and the tree's cells inside it join the group.
set fence_box [lindex [[$block findRegion perm] getBoundaries] 0]
set fence_corners [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]]
set fence_cells [[$block findGroup perm] getInsts]
odb::dbGroup_destroy [$block findGroup perm]
odb::dbRegion_destroy [$block findRegion perm]

# Trees
# Tree wires are priced on the layer where the trunks run. Each SRAM clock pin sits behind its own
# clock gate, and the tree builder joins the gate's input early by the delay behind it, so the macros
# are clocked within 16 ps of the registers' mean latency (run r14). Taken off the net for the build
# and given a buffer each from a leaf's input afterwards, ungated macros came out 40 ps late.
# Every level above the registers gets the double-width rule, which took the routed skew from 81.9
# to 68.8 ps at SS (run r37).
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr full
set_propagated_clock [all_clocks]
set count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$count != $gate_count} {
    error "the tree build changed the number of clock gates from $gate_count to $count"
}

set fence_region [odb::dbRegion_create $block perm]
$fence_region setRegionType EXCLUSIVE
odb::dbBox_create $fence_region {*}$fence_corners
set fence_group [odb::dbGroup_create $fence_region perm]
foreach inst $fence_cells {
    $fence_group addInst $inst
}
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}
claim_region_cells perm

# Late gated groups
# The builder hangs some gates a level too deep. On the layout of run r47 the permutation lanes 2
# and 5 of both contexts, sequencer 1's group 2 and several spare gates came 35 to 45 ps after the
# ungated mean at SS, which set the skew (run r48). Each such gate moves up a level while that
# brings its group nearer the ungated mean at SS and at FF. Several groups end within a picosecond
# or two of the latest, so one move alone seldom lowers the spread, and it may grow by 2 ps a move.
set raise_spread_allowance 2.0
estimate_parasitics -placement
lassign [clock_groups core_clk] ungated groups
set target [dict create max [mean_arrival $ungated max] min [mean_arrival $ungated min]]
puts "clock balance: [raise_late_gates $ungated $groups $target $raise_spread_allowance] levels given up by late gates"

# Spare groups
# A spare gate drives its four flops through one buffer, which made the spare groups on the far
# leaves the latest registers of all at SS (run r48).
puts "clock balance: [drop_gate_buffers $groups $target 8] buffers dropped below late gates"

# Leaf sizes
# Leaves near the root came 20 ps early and leaves at the far corners 25 ps late (run r48). Leaves
# within the window keep their size. Without the setup check, the lane network's capture leaves,
# late by 20 ps, were sized to the mean and its worst path went from +2.6 to -14.8 ps.
set register_pins [concat $ungated {*}[dict values $groups]]
set resized [size_clock_leaves $register_pins $target $clock_leaf_buffers $clock_leaf_window $clock_setup_margin]
puts "clock balance: [llength $resized] leaves resized"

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
