# Setup slack at SS of the east ready and valid inputs and of the adder stages of the lane network,
# on the ECO database with its extracted wires (written to reports/eco/path_slack.txt)

set corners {ss ff}
source flow/smu/setup.tcl
set ::clock_tree_built 1
open_stage eco
foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
}
run_hook path_slack

set out [open $build/reports/eco/path_slack.txt w]
foreach port {drain_ready res_ready upd_valid fill_valid} {
    set path_end [find_timing_paths -path_delay max -scenes ss -from [get_ports $port] -group_path_count 1]
    puts $out [format "%-36s %8.1f  %s" $port [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
foreach register {rest_sum int_sum} {
    set pins [get_pins -hierarchical u_perm.u_lanes.${register}*/D]
    set path_end [find_timing_paths -path_delay max -scenes ss -to $pins -group_path_count 1]
    puts $out [format "%-36s %8.1f  %s" "u_perm.u_lanes.$register" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
close $out
