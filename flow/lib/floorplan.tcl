# Floorplan procedures

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The one macro instance whose name starts with the given wrapper instance
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Lower-left corner of the placed outline at x y, whatever the orientation
proc place_macro_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_microns [$master getWidth]] [to_microns [$master getHeight]]
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Pins along the north edge on one vertical layer, from x on in steps of the given pitch (negative:
# westward), each on an M5 track
proc place_pin_row {names x step y layer} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list [on_track $x 0.012 0.048] $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Cells that the repairs and the tree builder add join no group. Those that stand inside a fenced
# region join its group ahead of legalization, which would else move them out of the fence.
proc claim_region_cells {name} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [inst_center $inst] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr claimed
        }
    }
    puts "region $name: $claimed added cells joined the group"
}

# Free sites that detailed placement keeps beside every cell whose name matches the pattern. The
# padding lives in the session, so each stage sets it again before it legalizes. The cells are padded
# one by one, since set_placement_padding -instances takes the escaped register names as patterns.
proc pad_cells {pattern sites} {
    set padded [instances_matching $pattern]
    foreach inst $padded {
        dpl::set_padding_inst $inst $sites $sites
    }
    puts "padding: $sites sites each side of [llength $padded] cells matching $pattern"
}
