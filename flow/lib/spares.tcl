# Spare cell clusters for metal-only changes

# Cells of one cluster by row: the flop row with the cluster's clock gate, then the gate row with the
# tie cells. Each entry is a type, its master and its count.
proc spare_rows {} {
    list $::spare_flop_row $::spare_gate_row
}

proc spare_row_width {row} {
    set width 0
    foreach {type master count} $row {
        set width [expr {$width + $count * [[[ord::get_db] findMaster $master] getWidth]}]
    }
    return $width
}

# Sites of the clusters: a grid over the core whose cells reach every point within the radius, and one
# more at the centre of each control unit's registers
proc spare_sites {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set reach [expr {$::spare_radius / sqrt(2.0)}]
    set columns [expr {int(ceil([to_microns [$core dx]] / (2 * $reach)))}]
    set rows [expr {int(ceil([to_microns [$core dy]] / (2 * $reach)))}]
    set pitch_x [expr {[to_microns [$core dx]] / $columns}]
    set pitch_y [expr {[to_microns [$core dy]] / $rows}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set name [format %c%d [expr {97 + $column}] [expr {$row + 1}]]
            set x [expr {[to_microns [$core xMin]] + ($column + 0.5) * $pitch_x}]
            set y [expr {[to_microns [$core yMin]] + ($row + 0.5) * $pitch_y}]
            lappend sites [list $name $x $y core_clk]
        }
    }
    puts [format "spares: grid of %d x %d sites, pitch %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]

    set fence [lindex [[[ord::get_db_block] findRegion $::spare_side_fence] getBoundaries] 0]
    foreach {name pattern clock} $::spare_units {
        set side [expr {[dict exists $::spare_unit_sides $name] ? [dict get $::spare_unit_sides $name] : ""}]
        set points [lmap inst [instances_matching $pattern] {
            if {![is_scan_flop $inst]} continue
            set point [inst_center $inst]
            if {$side ne "" && ![beside_fence $point $side $fence]} continue
            set point
        }]
        if {$points eq ""} {
            error [string trim "spare unit $name: no register matches $pattern $side"]
        }
        set x [to_microns [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]]
        set y [to_microns [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        lappend sites [list $name $x $y $clock]
    }
    return $sites
}

proc beside_fence {point side fence} {
    lassign $point x y
    switch $side {
        east { expr {$x >= [$fence xMax]} }
        west { expr {$x <= [$fence xMin]} }
        north { expr {$y >= [$fence yMax]} }
        south { expr {$y <= [$fence yMin]} }
        default { error "spare units: no side $side of a fence" }
    }
}

# Bins of the lane network on the target check's four grids, those wholly inside the region that hold
# one of its cells, and the same bins with their neighbours. A cluster in such a bin lifts it about 10
# points (runs r19 and r20), and lane cells still move into the bins next to them after this step.
proc lane_bins {} {
    set block [ord::get_db_block]
    set box [lindex [[$block findRegion $::lane_region] getBoundaries] 0]
    set step [to_dbu $::spare_lane_bin]
    set half [expr {$step / 2}]
    set ::spare_lane_grids [list [list 0 0] [list $half 0] [list 0 $half] [list $half $half]]
    set ::spare_lane_origin [list [$box xMin] [$box yMin]]
    set ::spare_lane_step $step
    set ::spare_lane_bins [dict create]
    foreach inst [instances_matching $::lane_pattern] {
        lassign [inst_center $inst] x y
        set grid 0
        foreach shift $::spare_lane_grids {
            lassign $shift shift_x shift_y
            set column [expr {($x - [$box xMin] - $shift_x) / $step}]
            set row [expr {($y - [$box yMin] - $shift_y) / $step}]
            set left [expr {[$box xMin] + $shift_x + $column * $step}]
            set bottom [expr {[$box yMin] + $shift_y + $row * $step}]
            if {$left >= [$box xMin] && $bottom >= [$box yMin] && $left + $step <= [$box xMax] && $bottom + $step <= [$box yMax]} {
                dict set ::spare_lane_bins "$grid $column $row" 1
            }
            incr grid
        }
    }
    set ::spare_lane_margin [dict create]
    foreach key [dict keys $::spare_lane_bins] {
        lassign $key grid column row
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set ::spare_lane_margin "$grid [expr {$column + $dx}] [expr {$row + $dy}]" 1
            }
        }
    }
    puts "spares: [dict size $::spare_lane_bins] lane network bins over the four grids,\
        [dict size $::spare_lane_margin] with their neighbours"
}

proc in_lane_bin {bins left bottom right top} {
    lassign $::spare_lane_origin x0 y0
    set step $::spare_lane_step
    set grid 0
    foreach shift $::spare_lane_grids {
        lassign $shift shift_x shift_y
        for {set column [expr {($left - $x0 - $shift_x) / $step}]} {$column <= ($right - 1 - $x0 - $shift_x) / $step} {incr column} {
            for {set row [expr {($bottom - $y0 - $shift_y) / $step}]} {$row <= ($top - 1 - $y0 - $shift_y) / $step} {incr row} {
                if {[dict exists $bins "$grid $column $row"]} {
                    return 1
                }
            }
        }
        incr grid
    }
    return 0
}

# Room that a placed object takes from the rows, as x spans by row index
proc row_index {y} {
    expr {int(floor(double($y - $::spare_row_y0) / $::spare_row_height))}
}

proc take_room {taken box} {
    set first [row_index [$box yMin]]
    set last [row_index [expr {[$box yMax] - 1}]]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc room_taken {} {
    set block [ord::get_db_block]
    set halo [to_dbu $::macro_halo]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set box [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
        set taken [take_room $taken $box]
    }
    foreach blockage [$block getBlockages] {
        set taken [take_room $taken [$blockage getBBox]]
    }
    return $taken
}

# Cell area of the placed logic by row and bin, summed along each row, so that the area over a span
# of a row is a difference of two sums
proc placed_area {} {
    set bins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        lassign [inst_center $inst] x y
        dict incr bins "[row_index $y] [expr {($x - $::spare_row_x0) / $::spare_bin}]" \
            [expr {[$box dx] * [$box dy] / 1000}]
    }
    set sums [dict create]
    set bin_count [expr {($::spare_row_x1 - $::spare_row_x0) / $::spare_bin + 2}]
    for {set row 0} {$row < $::spare_row_count} {incr row} {
        set sum 0
        set line {0}
        for {set bin 0} {$bin < $bin_count} {incr bin} {
            if {[dict exists $bins "$row $bin"]} {
                incr sum [dict get $bins "$row $bin"]
            }
            lappend line $sum
        }
        dict set sums $row $line
    }
    return $sums
}

# Two clusters in one density bin would lift it twice, so a block keeps a bin's width from every
# cluster placed before it
proc beside_cluster {left bottom right top} {
    set gap [to_dbu $::spare_lane_bin]
    foreach box $::spare_cluster_boxes {
        lassign $box other_left other_bottom other_right other_top
        if {$left < $other_right + $gap && $right > $other_left - $gap &&
            $bottom < $other_top + $gap && $top > $other_bottom - $gap} {
            return 1
        }
    }
    return 0
}

# The sums with one more instance, so that the next cluster keeps away from this one
proc add_placed_area {sums inst} {
    set box [$inst getBBox]
    lassign [inst_center $inst] x y
    set row [row_index $y]
    set first [expr {($x - $::spare_row_x0) / $::spare_bin + 1}]
    set area [expr {[$box dx] * [$box dy] / 1000}]
    set line [dict get $sums $row]
    for {set index $first} {$index < [llength $line]} {incr index} {
        lset line $index [expr {[lindex $line $index] + $area}]
    }
    dict set sums $row $line
    return $sums
}

proc area_over {sums row left right} {
    set line [dict get $sums $row]
    set first [expr {($left - $::spare_row_x0) / $::spare_bin}]
    set last [expr {($right - $::spare_row_x0) / $::spare_bin + 1}]
    expr {[lindex $line $last] - [lindex $line $first]}
}

proc span_free {taken row left right} {
    if {![dict exists $::spare_row_spans $row]} {
        return 0
    }
    set inside 0
    foreach span [dict get $::spare_row_spans $row] {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $row]} {
        foreach span [dict get $taken $row] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                return 0
            }
        }
    }
    return 1
}

# A block must stand wholly inside a fenced region or wholly outside it
proc across_fence {left bottom right top} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set overlap [expr {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]}]
            set inside [expr {$left >= [$box xMin] && $right <= [$box xMax] && $bottom >= [$box yMin] && $top <= [$box yMax]}]
            if {$overlap && !$inside} {
                return 1
            }
        }
    }
    return 0
}

# The lower left row and site of a free block of two rows near the site, looked for within the given
# distance in microns, or an empty list. The block goes where the placed cells around it, within
# the window on each side, take the least area, less a price on the distance from the site. The block
# keeps clear of the lane network's bins and their neighbours (clearance 2), of its bins alone (1), or
# of neither (0).
proc find_spare_room {x y width taken sums distance {clearance 2}} {
    set window [to_dbu $::spare_window]
    set ::spare_window_rows [expr {int(ceil(double($window) / $::spare_row_height))}]
    set step [expr {4 * $::spare_site_width}]
    set reach_x [expr {[to_dbu $distance] / $step}]
    set reach_rows [expr {int([to_dbu $distance] / $::spare_row_height)}]
    set home_row [row_index [to_dbu $y]]
    set home_x [expr {$::spare_row_x0 + ([to_dbu $x] - $width / 2 - $::spare_row_x0) / $::spare_site_width * $::spare_site_width}]
    set best {}
    for {set row [expr {$home_row - $reach_rows}]} {$row <= $home_row + $reach_rows} {incr row} {
        for {set offset -$reach_x} {$offset <= $reach_x} {incr offset} {
            set left [expr {$home_x + $offset * $step}]
            set right [expr {$left + $width}]
            if {![span_free $taken $row $left $right] || ![span_free $taken [expr {$row + 1}] $left $right]} {
                continue
            }
            set bottom [expr {$::spare_row_y0 + $row * $::spare_row_height}]
            set top [expr {$bottom + 2 * $::spare_row_height}]
            if {[across_fence $left $bottom $right $top]} {
                continue
            }
            if {$clearance > 0 && [beside_cluster $left $bottom $right $top]} {
                continue
            }
            if {$clearance == 2 && [in_lane_bin $::spare_lane_margin $left $bottom $right $top]} {
                incr ::spare_lane_rejected
                continue
            }
            if {$clearance == 1 && [in_lane_bin $::spare_lane_bins $left $bottom $right $top]} {
                incr ::spare_lane_rejected
                continue
            }
            set covered 0
            for {set near [expr {$row - $::spare_window_rows}]} {$near <= $row + 1 + $::spare_window_rows} {incr near} {
                if {$near >= 0 && $near < $::spare_row_count} {
                    incr covered [area_over $sums $near [expr {max($left - $window, $::spare_row_x0)}] \
                        [expr {min($right + $window, $::spare_row_x1)}]]
                }
            }
            set moved [expr {abs($offset * $step) + abs($row - $home_row) * $::spare_row_height}]
            set cost [expr {$covered + $moved / 4}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $left]
            }
        }
    }
    lrange $best 1 2
}

proc spare_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# One cluster at a row and site: the clock gate on the given clock, its enable tied low and its test
# enable on scan_en; the flops behind it with D tied low, on scan_en and stitched later; every gate
# input on a tie cell and every gate output open
proc make_spare_cluster {name clock row left} {
    set block [ord::get_db_block]
    set high [spare_net spare_${name}_high]
    set low [spare_net spare_${name}_low]
    set gated [spare_net spare_${name}_clock]
    set scan_enable [net_of_port scan_en]
    set clock_net [net_of_port $clock]
    set made {}
    set y [expr {$::spare_row_y0 + $row * $::spare_row_height}]
    foreach cells [spare_rows] {
        set orientation [dict get $::spare_row_orient $row]
        set x $left
        foreach {type master count} $cells {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_$type$index]
                $inst setOrient $orientation
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                lappend made $inst
                switch $type {
                    tiehi { [$inst findITerm H] connect $high }
                    tielo { [$inst findITerm L] connect $low }
                    gate {
                        [$inst findITerm CLK] connect $clock_net
                        [$inst findITerm ENA] connect $low
                        [$inst findITerm SE] connect $scan_enable
                        [$inst findITerm GCLK] connect $gated
                    }
                    flop {
                        [$inst findITerm CLK] connect $gated
                        [$inst findITerm D] connect $low
                        [$inst findITerm SE] connect $scan_enable
                    }
                    default {
                        set tie [expr {$type in $::spare_tied_high ? $high : $low}]
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} {
                                $iterm connect $tie
                            }
                        }
                    }
                }
            }
        }
        incr row
        set y [expr {$y + $::spare_row_height}]
    }

    # Clusters inside a fenced region belong to its group
    set box [[lindex $made 0] getBBox]
    foreach region [$block getRegions] {
        set fence [lindex [$region getBoundaries] 0]
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
            set group [$block findGroup [$region getName]]
            foreach inst $made {
                $group addInst $inst
            }
        }
    }
    return $made
}

proc spare_centre {made} {
    set xs {}
    set ys {}
    foreach inst $made {
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Macro boxes with their halos
proc macro_boxes {} {
    set halo [to_dbu $::macro_halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc inside_box {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

# Global placement leaves some registers over a macro, and legalization moves them out to its edge.
# Such a register is taken at the nearest point beside the macro, and beside no other macro, so that
# its cluster is looked for where the register will stand.
proc beside_macros {x y boxes} {
    if {![inside_box $x $y $boxes]} {
        return [list $x $y]
    }
    set exits {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            lappend exits [list [expr {$x - $left}] [expr {$left - 1}] $y] [list [expr {$right - $x}] [expr {$right + 1}] $y] \
                [list [expr {$y - $bottom}] $x [expr {$bottom - 1}]] [list [expr {$top - $y}] $x [expr {$top + 1}]]
        }
    }
    foreach exit [lsort -real -index 0 $exits] {
        lassign $exit moved exit_x exit_y
        if {![inside_box $exit_x $exit_y $boxes]} {
            return [list $exit_x $exit_y]
        }
    }
    return [list $x $y]
}

# Functional registers farther than the given distance in microns from every cluster centre
proc registers_beyond {centres distance} {
    set limit [expr {double([to_dbu $distance]) ** 2}]
    set boxes [macro_boxes]
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [beside_macros {*}[inst_center $inst] $boxes] x y
        set near 0
        foreach centre $centres {
            if {(double($x) - [lindex $centre 0]) ** 2 + (double($y) - [lindex $centre 1]) ** 2 <= $limit} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far [list $x $y]
        }
    }
    return $far
}

# Every cluster after global placement: the sites first, then one more cluster at the first register
# left beyond the fill distance, until none is
proc place_spare_clusters {} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    # Rows are cut around the macros, so each row index has its spans and its orientation
    set ::spare_row_spans [dict create]
    set ::spare_row_orient [dict create]
    set rows [$block getRows]
    set ::spare_row_height [[[lindex $rows 0] getSite] getHeight]
    set ::spare_site_width [[[lindex $rows 0] getSite] getWidth]
    set ::spare_row_x0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set ::spare_row_x1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
    set ::spare_row_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    foreach row $rows {
        set box [$row getBBox]
        set index [row_index [$box yMin]]
        dict lappend ::spare_row_spans $index [list [$box xMin] [$box xMax]]
        dict set ::spare_row_orient $index [$row getOrient]
    }
    set ::spare_row_count [expr {[tcl::mathfunc::max {*}[dict keys $::spare_row_spans]] + 1}]
    set ::spare_bin [expr {10 * $::spare_site_width}]
    set width [tcl::mathfunc::max {*}[lmap cells [spare_rows] {spare_row_width $cells}]]

    set taken [room_taken]
    set sums [placed_area]
    lane_bins
    set ::spare_lane_rejected 0
    set ::spare_cluster_boxes {}
    set centres {}
    set clusters 0
    set cells 0
    set sites [spare_sites]
    set filled 0
    set in_lanes 0
    while {$sites ne ""} {
        lassign [lindex $sites 0] name x y clock
        set sites [lrange $sites 1 end]
        set room [find_spare_room $x $y $width $taken $sums $::spare_search]
        if {$room eq ""} {
            set room [find_spare_room $x $y $width $taken $sums [expr {2 * $::spare_search}]]
        }
        if {$room eq ""} {
            set room [find_spare_room $x $y $width $taken $sums [expr {2 * $::spare_search}] 1]
        }
        # Registers deep in the lane network have no room off its bins within reach, so a unit or fill
        # cluster may stand in one there, where the search still takes the emptiest room. A grid site
        # without room is left to the fill clusters.
        if {$room eq "" && ![regexp {^[a-z][0-9]+$} $name]} {
            set room [find_spare_room $x $y $width $taken $sums [expr {2 * $::spare_search}] 0]
            if {$room ne ""} {
                puts [format "spares: cluster %s in a lane network bin, no room outside them near (%.1f, %.1f)" $name $x $y]
                incr in_lanes
            }
        }
        if {$room eq "" && [string match fill* $name]} {
            error [format "spares: no room for cluster %s near the register at (%.1f, %.1f)" $name $x $y]
        } elseif {$room eq ""} {
            puts [format "spares: no room for cluster %s near (%.1f, %.1f)" $name $x $y]
        } else {
            set made [make_spare_cluster $name $clock {*}$room]
            lassign $room row left
            set bottom [expr {$::spare_row_y0 + $row * $::spare_row_height}]
            lappend ::spare_cluster_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + 2 * $::spare_row_height}]]
            foreach inst $made {
                set taken [take_room $taken [$inst getBBox]]
                set sums [add_placed_area $sums $inst]
            }
            lappend centres [spare_centre $made]
            incr clusters
            if {$name in [lmap {unit pattern unit_clock} $::spare_units {set unit}]} {
                lassign [lindex $centres end] centre_x centre_y
                puts [format "spares: unit cluster %s at (%.1f, %.1f), its site (%.1f, %.1f)" $name \
                    [to_microns $centre_x] [to_microns $centre_y] $x $y]
            }
            incr cells [llength $made]
        }
        if {$sites eq ""} {
            set far [registers_beyond $centres $::spare_fill_distance]
            if {$far ne ""} {
                incr filled
                lassign [lindex $far 0] x y
                lappend sites [list fill$filled [to_microns $x] [to_microns $y] core_clk]
                puts [format "spares: %d registers beyond %.1f um, such as at (%.1f, %.1f)" [llength $far] \
                    $::spare_fill_distance [to_microns $x] [to_microns $y]]
            }
        }
    }
    puts "spares: $::spare_lane_rejected candidate blocks rejected in or beside lane network bins, $in_lanes clusters placed in one"
    puts [format "spares: %d clusters, %d cells, %d of them added for registers beyond reach, in %.1f s" \
        $clusters $cells $filled [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# After the global connect: spare gates and tie cells keep their masters, places and pins
proc hold_spare_gates {} {
    set held 0
    foreach inst [instances_matching spare_*] {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: $held gates and tie cells set dont_touch"
}
