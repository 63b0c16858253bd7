# Reports shared by the stages

proc report_timing_summary {folder} {
    file mkdir $folder
    report_worst_slack -max -digits 1 > $folder/wns.txt
    report_tns -digits 1 >> $folder/wns.txt
    report_worst_slack -min -digits 1 >> $folder/wns.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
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

# Peak and mean placement density of a region, on square bins of the given size
proc report_region_density {name file bin} {
    set block [ord::get_db_block]
    set region [$block findRegion $name]
    set box [lindex [$region getBoundaries] 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set step [to_dbu $bin]
    set columns [expr {max(1, ([$box xMax] - $x0) / $step)}]
    set rows [expr {max(1, ([$box yMax] - $y0) / $step)}]
    set filled {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [inst_center $inst] x y
        set column [expr {($x - $x0) / $step}]
        set row [expr {($y - $y0) / $step}]
        if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
            continue
        }
        dict incr filled "$column,$row" [expr {[$master getWidth] * [$master getHeight]}]
    }
    set bin_area [expr {double($step) * $step}]
    set peak 0.0
    set sum 0.0
    dict for {key area} $filled {
        set peak [expr {max($peak, $area / $bin_area)}]
        set sum [expr {$sum + $area}]
    }
    set out [open $file w]
    puts $out [format "region %s: %d x %d bins of %.1f um, peak density %.1f%%, mean %.1f%%" $name \
        $columns $rows $bin [expr {100 * $peak}] [expr {100 * $sum / ($bin_area * $columns * $rows)}]]
    close $out
}
