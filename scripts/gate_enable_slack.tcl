# Setup slack at SS of every clock gate enable, worst first (STAGE names the saved stage; the ECO
# stage is read with its extracted wires, earlier ones with estimated ones)

source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE)
if {$::env(STAGE) eq "eco"} {
    read_spef -corner ss $build/eco.spef
} else {
    estimate_parasitics -placement
}
run_hook path_slack

set rows {}
foreach pin [get_pins -hierarchical */ENA] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match ICG* [get_property $cell ref_name]] || [string match spare_* $name]} {
        continue
    }
    set path_end [find_timing_paths -path_delay max -scenes ss -to $pin -group_path_count 1]
    if {$path_end eq ""} {
        error "gate enable slack: no timed path to [get_full_name $pin]"
    }
    lappend rows [list [get_property $path_end slack] $name [get_full_name [get_property $path_end startpoint]]]
}

set out [open $build/reports/$::env(STAGE)/gate_enables.txt w]
puts $out [format "%-64s %9s  %s" "clock gate" "slack_ps" "start point"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name start
    puts $out [format "%-64s %9.1f  %s" $name $slack $start]
}
close $out
puts "gate enable slack: [llength $rows] clock gates"
