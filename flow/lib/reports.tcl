# Reports shared by the stages

# Setup at the first (slow) corner, hold at each corner
proc report_timing_summary {folder} {
    file mkdir $folder
    set slow [lindex $::corners 0]
    report_checks -path_delay max -scenes $slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
    foreach corner $::corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $folder/hold_paths_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}

# Worst slack at one corner, leaving out the paths that start at the given ports
proc worst_slack_at {side corner {skipped_starts {}}} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack] {
        if {[get_full_name [get_property $path_end startpoint]] ni $skipped_starts} {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

# The instance path down to the given depth, or top for cells that the layout added
proc unit_of {name depth} {
    set parts [split [string map {\\ {}} [lindex [split $name /] 0]] .]
    if {![string match u_* [lindex $parts 0]] || [llength $parts] < 2} {
        return top
    }
    join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .
}

# Cells, area and threshold flavour by unit, at the given depth of instance names
proc report_cells_by_unit {file {depth 1}} {
    set count {}
    set area {}
    set slvt {}
    set total 0
    set total_slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set unit [unit_of [$inst getName] $depth]
        set size [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
        dict incr count $unit
        dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $size : $size}]
        incr total
        if {[is_slvt $master]} {
            dict incr slvt $unit
            incr total_slvt
        }
    }
    set out [open $file w]
    puts $out [format "%-24s %8s %10s %7s" unit cells area_um2 slvt_%]
    foreach unit [lsort [dict keys $count]] {
        set unit_slvt [expr {[dict exists $slvt $unit] ? [dict get $slvt $unit] : 0}]
        puts $out [format "%-24s %8d %10.1f %7.1f" $unit [dict get $count $unit] [dict get $area $unit] \
            [expr {100.0 * $unit_slvt / [dict get $count $unit]}]]
    }
    puts $out [format "%-24s %8d %10s %7.1f" total $total "" [expr {100.0 * $total_slvt / max(1, $total)}]]
    close $out
}

proc report_floorplan {folder} {
    file mkdir $folder
    report_design_area > $folder/area.txt
    report_cells_by_unit $folder/units.txt
}

# The worst setup paths in one line each: slack, start, end and the units (two levels deep) that the
# path runs through
proc report_worst_paths {file count} {
    set out [open $file w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set units {}
        foreach point [get_property $path_end points] {
            set unit [unit_of [get_full_name [get_property $point pin]] 2]
            if {$unit ne "top" && $unit ni $units} {
                lappend units $unit
            }
        }
        puts $out [format "%8.1f  %s -> %s  via %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [expr {[llength $units] ? [join $units ,] : "top"}]]
    }
    close $out
}

# Placement density on square bins of the given size, a cell counted whole in the bin of its centre,
# on four grids shifted by half a bin so that cells crowded along a bin edge are not split. Returns the
# peak over the bins that lie wholly inside the region and the peak over all bins that hold a cell
# matching the pattern, wherever they lie.
proc report_region_density {name file bin pattern} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set step [to_dbu $bin]
    set half [expr {$step / 2}]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            lappend cells [list {*}[inst_center $inst] [expr {[$master getWidth] * [$master getHeight]}] \
                [string match $pattern [$inst getName]]]
        }
    }
    set bin_area [expr {double($step) * $step}]

    set region_peak 0.0
    set matched_peak 0.0
    foreach {shift_x shift_y} [list 0 0 $half 0 0 $half $half $half] {
        set columns [expr {([$box xMax] - $x0 - $shift_x) / $step}]
        set rows [expr {([$box yMax] - $y0 - $shift_y) / $step}]
        set filled {}
        set matched {}
        foreach cell $cells {
            lassign $cell x y area match
            set column [expr {int(floor(double($x - $x0 - $shift_x) / $step))}]
            set row [expr {int(floor(double($y - $y0 - $shift_y) / $step))}]
            dict incr filled "$column,$row" $area
            if {$match} {
                dict set matched "$column,$row" 1
            }
        }
        dict for {key area} $filled {
            lassign [split $key ,] column row
            if {$column >= 0 && $row >= 0 && $column < $columns && $row < $rows} {
                set region_peak [expr {max($region_peak, $area / $bin_area)}]
            }
            if {[dict exists $matched $key]} {
                set matched_peak [expr {max($matched_peak, $area / $bin_area)}]
            }
        }
    }

    set out [open $file w]
    puts $out [format "region %s, bins of %.1f um: peak density %.1f%% inside, %.1f%% over bins with %s" \
        $name $bin [expr {100 * $region_peak}] [expr {100 * $matched_peak}] $pattern]
    close $out
    list [expr {100 * $region_peak}] [expr {100 * $matched_peak}]
}

proc last_word {command} {
    with_output_to_variable text $command
    lindex [string trim $text] end
}

# Reports of a placed stage, with a summary of one value a line. The reset pins' bound ignores clock
# latency but their input delays count from the trees, so their paths are also left out of one figure.
proc report_stage {name} {
    set folder $::build/reports/$name
    report_timing_summary $folder
    report_worst_paths $folder/worst_paths.txt 20
    report_cells_by_unit $folder/units.txt
    report_cells_by_unit $folder/units_depth2.txt 2
    lassign [report_region_density perm $folder/perm.txt 5.4 $::lane_pattern] region_peak lane_peak
    with_output_to_variable area { report_design_area }
    set out [open $folder/area.txt w]
    puts $out [string trim $area]
    close $out

    set cells [core_cells]
    set slvt 0
    foreach inst $cells {
        if {[is_slvt [$inst getMaster]]} {
            incr slvt
        }
    }
    regexp {(\d+)% utilization} $area -> utilization
    set slow [lindex $::corners 0]
    set out [open $folder/summary.txt w]
    puts $out "stage $name"
    puts $out [format "setup_wns_ps %.1f" [worst_slack_at max $slow]]
    puts $out [format "setup_wns_except_reset_pins_ps %.1f" [worst_slack_at max $slow {core_rst_n cfg_rst_n}]]
    puts $out "setup_tns_ps [last_word {report_tns -max -digits 1}]"
    foreach corner $::corners {
        puts $out [format "hold_wns_${corner}_ps %.1f" [worst_slack_at min $corner]]
    }
    puts $out [format "slvt_percent %.1f" [expr {100.0 * $slvt / [llength $cells]}]]
    puts $out [format "lane_region_peak_percent %.1f" $region_peak]
    puts $out [format "lane_bins_peak_percent %.1f" $lane_peak]
    puts $out "utilization_percent $utilization"
    puts $out "cells [llength $cells]"
    close $out
}
