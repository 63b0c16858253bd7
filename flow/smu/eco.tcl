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

# Clock groups
set block [ord::get_db_block]
lassign [clock_groups core_clk] ungated groups
set target [dict create max [mean_arrival $ungated max] min [mean_arrival $ungated min]]

# Leaf sizes
# The leaves get their sizes again on the extracted wires, where the clock stage's estimate left the
# spread 20 to 25 ps narrower than it routed (run r48). A new size keeps the wires, so their
# extraction still holds. A leaf that changes size may move to a legal place nearby.
set resized [size_clock_leaves [concat $ungated {*}[dict values $groups]] $target $clock_leaf_buffers \
    $clock_leaf_window $eco_setup_margin]
foreach leaf $resized {
    [$block findInst $leaf] setPlacementStatus PLACED
}
puts "clock balance: [llength $resized] leaves resized"

# Early gated groups
# A register group gate whose registers come earlier than the ungated registers' mean, at SS and at
# FF, gets delay cells on its clock input, above the gate, where they toggle on every edge but stay
# few: as many as keep the group no later than that mean at either corner. An SRAM's gate is
# treated alike, with the macro's clock pin as its group. This is done on the extracted wires
# because the estimate missed the early groups (run r35). The cells are the cfg_clk loop's, and
# their delay is read on that loop. They are faster at FF (0.43 of SS) than the tree (0.54), so the
# count is taken at both corners.
set steps {}
foreach side {max min} {
    set sum 0.0
    set cells [get_cells cfg_clk_delay*]
    foreach cell $cells {
        set name [get_full_name $cell]
        set sum [expr {$sum + [get_property [get_pins $name/Y] arrival_${side}_rise] \
            - [get_property [get_pins $name/A] arrival_${side}_rise]}]
    }
    dict set steps $side [expr {$sum / [llength $cells]}]
}
set delay_cells 0
dict for {gate pins} $groups {
    set count 1000
    foreach side {max min} {
        set lead [expr {[dict get $target $side] - [mean_arrival $pins $side]}]
        set count [expr {min($count, int(floor($lead / [dict get $steps $side] + 0.5)))}]
    }
    for {set added 0} {$added < $count} {incr added} {
        set gate_inst [$block findInst $gate]
        lassign [inst_center $gate_inst] x y
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "$gate/CLK"] \
            -location [list [to_microns $x] [to_microns [expr {$y + 270 * ($added + 1)}]]] \
            -buffer_name clock_delay -net_name clock_delay
        incr delay_cells
    }
    if {$count > 0} {
        puts [format "clock balance: %s gets %d delay cells" $gate $count]
    }
}

# Early ungated leaves
# The earliest registers of all are a few ungated leaves, and the east input registers on them came
# 29 ps before the mean at SS in run r40, against a port register spread of 25 ps. A leaf that is a
# whole cell ahead of the ungated mean at SS and at FF gets one cell in front of its buffer. Only
# whole cells count here, since the cells run on every edge.
dict for {leaf pins} [pins_by_leaf $ungated] {
    set count 1000
    foreach side {max min} {
        set lead [expr {[dict get $target $side] - [mean_arrival $pins $side]}]
        set count [expr {min($count, int(floor($lead / [dict get $steps $side])))}]
    }
    if {$count < 1} {
        continue
    }
    lassign [inst_center [$block findInst $leaf]] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "$leaf/A"] \
        -location [list [to_microns $x] [to_microns [expr {$y + 270}]]] \
        -buffer_name clock_delay -net_name clock_delay
    incr delay_cells
    puts [format "clock balance: %s gets 1 delay cell" $leaf]
}
puts [format "clock balance: %d delay cells, %.1f ps at SS and %.1f ps at FF a cell" $delay_cells \
    [dict get $steps max] [dict get $steps min]]

# cfg_clk after the core delay
# The cells above move the core mean, so the cfg_clk registers are held to it again: a cell goes in
# at the cfg_clk port, at the head of its delay chain, for each step that they now lead by at SS.
set lead [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival cfg_clk ss]}]
set count [expr {max(0, int(floor($lead / [dict get $steps max] + 0.5)))}]
set chain [llength [get_cells cfg_clk_delay*]]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
for {set added 0} {$added < $count} {incr added} {
    insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell $clock_delay_buffer \
        -location [list [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
        [expr {[to_microns [$port_box yMin]] - 4.0 - 0.54 * ($chain + $added)}]] \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay
}
puts [format "clock balance: cfg_clk %.1f ps ahead of core_clk at SS, %d more delay cells" $lead $count]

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
clear_route_markers $folder/congestion.rpt
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
puts "eco global route: [route_report_overflow $folder/congestion.rpt] gcells over capacity"

detailed_route_stage eco $folder
