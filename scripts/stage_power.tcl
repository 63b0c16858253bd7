# Power of a layout stage at the workload's activity, to judge a change before routing. The activity
# file is the one that a sign-off run wrote for its final netlist, so cells that later stages add
# or rename are left out, and cells that they remove get the activity that propagation gives them.

set corners tt
source flow/smu/setup.tcl
read_db $::env(STAGE_DB)
read_sdc constraints/func.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Activity of the sign-off run
# The file gives transitions per second, which go in per core_clk period here.
namespace eval ::so {}
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
source $::env(ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
puts "stage_power: [file tail $::env(STAGE_DB)], $annotated pins annotated from [file tail $::env(ACTIVITY)]"

# Totals by group, at TT
# Sign-off adds its SRAM allowance for IR analysis on top of these figures.
report_power -corner tt -digits 5
