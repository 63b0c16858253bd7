# Port timing of the routed smu block or of its timing model at one corner, for scripts/check_views.py

set corner $::env(VIEWS_TIMING_CORNER)
set views $::env(VIEWS_DIR)
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/smu/cells.tcl

# Libraries as flow/smu/setup.tcl reads them for a single corner. The model reads its own Liberty
# first, and the fakeram views only because the constraints derate them by name.
set kit_corner [string toupper $corner]
if {$::env(VIEWS_TIMING_MODE) eq "block"} {
    read_liberty [glob $liberty_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_*.lib]
    foreach vt $logic_vts {
        foreach group {INVBUF SIMPLE AO OA} {
            set files [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz]]
            read_liberty [lindex $files 0]
        }
    }
    set netlist $views/smu.v
    set top smu
} else {
    read_liberty $views/smu_$corner.lib
    set netlist $::env(VIEWS_TIMING_WRAPPER)
    set top smu_model
}
foreach macro $macro_cells {
    read_liberty $liberty_dir/$macro.lib
}
read_verilog $netlist
link_design $top
if {$::env(VIEWS_TIMING_MODE) eq "block"} {
    read_spef $views/smu.spef
}

# The clocks stay ideal while the constraints are read, so every port delay counts from the clock
# edge at the block's pin, on both sides. The model holds no register that a -reference_pin could
# name, and the delays cancel anyway, since slacks are compared. Without driving cells the inputs
# and clock pins switch in zero time, and the outputs see set_load beside the port's own wire.
read_sdc $::env(VIEWS_TIMING_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc load_count {net} {
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ![$pin is_top_level_port]} {
            incr count
        }
    }
    $pins finish
    return $count
}

# One line a port: what drives the timing at it, the capacitance on its net and the four worst slacks
# through it
proc port_line {port status} {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set net [[$pin term] net]
    if {$status eq ""} {
        set direction [get_property $port direction]
        if {$name in $::clock_ports} {
            set status clock
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set status constant
        } elseif {$direction eq "input" && [load_count $net] == 0} {
            set status unloaded
        } else {
            set status timed
        }
    }
    set line [list $name [get_property $port direction] $status]
    foreach side {min max} {
        lappend line [format %.4f [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side]]]
    }
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e29} {
            lappend line [format %.3f $slack]
        } else {
            lappend line INF
        }
    }
    return [join $line " "]
}

set out [open $::env(VIEWS_TIMING_OUT) w]
puts $out "# port direction status cap_min cap_max max_rise max_fall min_rise min_fall"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out [port_line $port ""]
}

# Liberty has no form for set_max_delay -ignore_clock_latency, so the model's arcs at these ports
# count the tree latency. They are timed again without that exception to compare like with like.
if {[llength $::env(VIEWS_TIMING_PLAIN_PORTS)]} {
    set plain_ports [get_ports $::env(VIEWS_TIMING_PLAIN_PORTS)]
    unset_path_exceptions -setup -from $plain_ports
    foreach port $plain_ports {
        puts $out [port_line $port plain]
    }
}
close $out
