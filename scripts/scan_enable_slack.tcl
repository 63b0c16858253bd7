# scan_en in scan shift mode on the ECO database with its extracted wires: the worst setup and hold
# path at SS and FF, and the latest arrival inside the block (written to reports/eco/scan_enable.txt)

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
read_db $build/eco.odb
read_sdc constraints/shift.sdc
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}
run_hook path_slack

set out [open $build/reports/eco/scan_enable.txt w]
puts $out [format "%-6s %-5s %9s %9s  %s" corner check slack_ps inside_ps "end point"]
foreach corner $corners {
    foreach check {max min} {
        # One path for each clock group, the worst kept
        set path_ends [find_timing_paths -path_delay $check -scenes $corner -from [get_ports scan_en] \
            -group_path_count 1 -sort_by_slack]
        if {[llength $path_ends] == 0} {
            error "scan enable slack: no timed path from scan_en at $corner ($check)"
        }
        set path_end [lindex $path_ends 0]
        set start [lindex [get_property $path_end points] 0]
        set inside [expr {[get_property $path_end arrival] - [get_property $start arrival]}]
        puts $out [format "%-6s %-5s %9.1f %9.1f  %s" $corner $check [get_property $path_end slack] $inside \
            [get_full_name [get_property $path_end endpoint]]]
    }
}
close $out
