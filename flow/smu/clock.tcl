# smu clock trees: both clocks from the north centre, built to the same insertion delay

source flow/smu/setup.tcl
open_stage place

# Tree wires are priced on M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets now count from the built trees, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
global_connect
check_placement -verbose

report_timing_summary $build/reports/clock
save_stage clock
