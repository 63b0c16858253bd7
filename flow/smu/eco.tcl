# smu ECO on a saved stage: the edit script named by ECO_SCRIPT runs on the database, then only new and
# resized cells move

source flow/smu/setup.tcl
open_stage $::env(ECO_FROM)

set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

source $::env(ECO_SCRIPT)

global_connect
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build/reports/eco
save_stage eco
