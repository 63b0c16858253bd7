# Routing steps shared by the route and ECO stages

# Markers in a report of the router, one "violation type" entry each. The global router writes
# its congestion report only when a gcell overflows, so a missing report counts as none; the
# log's final congestion table gives the same figure.
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

# Before a global route, the markers and report of an earlier one go. A route that overflows nowhere
# would otherwise write the markers that the database keeps.
proc clear_route_markers {report} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $report
}

# After a global route, the gcells over capacity in its report. The router writes its report only
# where gcells overflow, so an empty file stands for none.
proc route_report_overflow {report} {
    if {![file exists $report]} {
        close [open $report w]
    }
    return [count_markers $report]
}

# Global route of the whole design, untimed, after repairs or moves
proc route_again {report} {
    clear_route_markers $report
    global_route -guide_file $::build/route.guide -congestion_report_file $report \
        -allow_congestion -critical_nets_percentage 0 -verbose
    return [route_report_overflow $report]
}

# Cells whose outline comes within margin microns of a marker's box in a report of the router
proc cells_near_markers {file margin} {
    set in [open $file]
    set boxes [regexp -all -inline -line \
        {^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $in]]
    close $in
    set near {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach {- left bottom right top} $boxes {
            if {[to_microns [$box xMax]] > $left - $margin && [to_microns [$box xMin]] < $right + $margin
                && [to_microns [$box yMax]] > $bottom - $margin && [to_microns [$box yMin]] < $top + $margin} {
                lappend near $inst
                break
            }
        }
    }
    return $near
}

# Total of a wire length summary by layer
proc summed_wire_length {summary} {
    set total 0.0
    foreach {- length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $summary] {
        set total [expr {$total + $length}]
    }
    return $total
}

proc write_summary {file lines} {
    set out [open $file w]
    foreach {name value} $lines {
        puts $out "$name $value"
    }
    close $out
}

proc timing_figures {} {
    set figures [list setup_wns_ps [format %.1f [worst_slack_at max [lindex $::corners 0]]] \
        setup_tns_ps [last_word {report_tns -max -digits 1}]]
    foreach corner $::corners {
        lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack_at min $corner]]
    }
    return $figures
}

# Signals and clocks route on M2 to M7, and M8 and M9 carry only the power grid
proc set_route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer share} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

proc via_count {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set vias 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
    return $vias
}

# Detoured nets
# The detailed router sometimes takes a long net in short pieces with a via every micron or so,
# mostly the structure SRAM 0's read data on its 200 um run to the walker (run r45: 391 vias on
# 243 um, 88 ps late at SS). A net of at most four sinks over 100 um long with more than three
# times the median vias per micron of such nets loses its wires, and the caller routes it again.
proc remove_detoured_wires {} {
    set long_nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [llength [$net getITerms]] > 5} {
            continue
        }
        set length [to_microns [$wire getLength]]
        if {$length > 100.0} {
            lappend long_nets [list $net [expr {[via_count $wire] / $length}]]
        }
    }
    set densities [lsort -real [lmap entry $long_nets {lindex $entry 1}]]
    set via_limit [expr {3.0 * [lindex $densities [expr {[llength $densities] / 2}]]}]
    set detoured 0
    foreach entry $long_nets {
        lassign $entry net density
        if {$density > $via_limit} {
            odb::dbWire_destroy [$net getWire]
            incr detoured
        }
    }
    puts [format "detoured nets: %d of %d routed again, over %.2f vias per um" $detoured \
        [llength $long_nets] $via_limit]
    return $detoured
}

# Detailed route, the stage's database and DEF, and timing on the extracted wires. Options that bear
# on run time alone, such as a limit for trial runs, come from DETAILED_ROUTE_ARGS.
proc detailed_route_stage {stage folder} {
    set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $folder/drc.rpt -verbose 1 \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_args

    global_route -start_incremental -allow_congestion
    set detoured [remove_detoured_wires]
    global_route -end_incremental -allow_congestion
    if {$detoured > 0} {
        detailed_route -output_drc $folder/drc.rpt -verbose 1 \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_args
    }
    global_connect
    run_hook $stage

    # Extraction drops the router's patches, so the database and DEF are written first
    save_stage $stage

    set violations [count_markers $folder/drc.rpt]
    set antennas [check_antennas -report_file $folder/antennas.txt]
    with_output_to_variable routed_lengths { report_wire_length -detailed_route -summary }
    set out [open $folder/wire_length.txt w]
    puts $out [string trim $routed_lengths]
    close $out

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$stage.spef
    read_spef $::build/$stage.spef
    report_timing_summary $folder
    report_worst_paths $folder/worst_paths.txt 20
    write_summary $folder/summary.txt [list stage $stage route_violations $violations \
        antenna_violations $antennas wire_length_um [format %.0f [summed_wire_length $routed_lengths]] \
        {*}[timing_figures]]
}
