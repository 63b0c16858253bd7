# smu hand-off views from the latest layout stage, one session at a time (VIEWS_SESSION)

# A timing model session loads its own corner alone
set session $::env(VIEWS_SESSION)
if {$session in {ss ff}} {
    set corners $session
}
source flow/smu/setup.tcl
set stage $::env(VIEWS_STAGE)
set routed [expr {$stage eq "final"}]
set out $build/views
set work $build/views_work
set supply_pin_layer M9

# Masters in the block that have no timing view (taps and fillers)
proc physical_only_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isBlock] && $name ni $names && [get_lib_cells -quiet */$name] eq ""} {
            lappend names $name
        }
    }
    return $names
}

proc edge_of {box die} {
    if {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

proc read_pin_list {file} {
    set names {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    close $in
    return $names
}

# Signal pins by edge, east from north to south and north from west to east. The east order must be
# the one of the committed list, since the chip's neighbour is wired to it.
proc write_pin_list {file east_list} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} {
            error "port [$bterm getName] has no pin shape"
        }
        set box [lindex [$bpin getBoxes] 0]
        set edge [edge_of [$bpin getBBox] $die]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [expr {$edge in {east west} ? -$y : $x}]
        lappend pins [list $edge $key [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] $x $y \
            [$bterm getName]]
    }

    set out [open $file w]
    puts $out "# smu pins by edge: order along the edge (east from north, north from west), layer,"
    puts $out "# direction, centre in um and name"
    set east {}
    foreach edge {east north west south inside} {
        set order 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin - - layer direction x y name
            incr order
            puts $out [format "%-6s %4d  %-3s %-6s %9.3f %9.3f  %s" $edge $order $layer $direction \
                [to_microns $x] [to_microns $y] $name]
            if {$edge eq "east"} {
                lappend east $name
            }
        }
    }
    close $out
    if {$east ne $east_list} {
        error "the east pins of the layout are not in the order of the pin list"
    }
    return [llength $pins]
}

# The grid generator leaves each supply strap a short pin at the die edges. For the abstract, every
# strap on the supply layer becomes a pin shape over its whole length, so the chip's grid can land on
# it anywhere. The database is not saved afterwards.
proc pin_supply_straps {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# The writer blocks every layer in use over the whole die, the supply pins' layer too. That layer
# holds nothing but the straps, so its obstruction is cut back to the gaps between them.
proc write_block_lef {file layer_name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set straps [pin_supply_straps $layer_name]
    if {![llength $straps]} {
        error "no supply strap on $layer_name"
    }
    write_abstract_lef -bloat_occupied_layers $file

    set gaps {}
    set x [$die xMin]
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap left bottom right top
        if {$bottom != [$die yMin] || $top != [$die yMax]} {
            error "a strap on $layer_name does not run the whole height of the die"
        }
        if {$left > $x} {
            lappend gaps [format "     RECT  %g %g %g %g ;" [to_microns $x] [to_microns [$die yMin]] \
                [to_microns $left] [to_microns [$die yMax]]]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        lappend gaps [format "     RECT  %g %g %g %g ;" [to_microns $x] [to_microns [$die yMin]] \
            [to_microns [$die xMax]] [to_microns [$die yMax]]]
    }

    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set kept {}
    set section ""
    set replaced 0
    set skipping 0
    foreach line $lines {
        set words [string map {; {}} [string trim $line]]
        if {[lindex $words 0] in {OBS PIN END}} {
            set section [lindex $words 0]
        }
        if {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
            set skipping [expr {[lindex $words 1] eq $layer_name}]
            if {$skipping} {
                lappend kept $line {*}$gaps
                incr replaced
                continue
            }
        } elseif {$section eq "OBS" && [lindex $words 0] eq "RECT" && $skipping} {
            continue
        }
        lappend kept $line
    }
    if {$replaced != 1} {
        error "the abstract has $replaced obstructions on $layer_name, expected one"
    }
    set out [open $file w]
    puts $out [join $kept \n]
    close $out
    return [llength $straps]
}

# Timing models are written without the driving cells, which would else count into every arc
proc copy_without_driving_cells {source copy} {
    set in [open $source]
    set lines [split [read $in] \n]
    close $in
    set out [open $copy w]
    puts -nonewline $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $out
    return $copy
}

# Wires as the stage left them: extracted once routed, else estimated from placement as the clock
# stage did, with tree wires on the trunk layer
proc load_parasitics {} {
    if {$::routed} {
        read_spef $::out/$::design.spef
    } else {
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
    }
}

proc describe {name} {
    set wires [expr {$::routed ? "extracted wires" : "wires estimated from placement"}]
    dict get [dict create \
        $::design.v "netlist without taps and fillers, scan chains stitched" \
        ${::design}_physical.v "netlist with every cell and its supply connections" \
        scan_chains.txt "scan chains in shift order with each flop's inversion, traced from $::design.v" \
        spare_cells.txt "spare cells for metal-only changes: type, cluster, place and clock" \
        ${::design}_func.sdc "functional mode, constraints/func.sdc as the timer read it" \
        ${::design}_shift.sdc "scan shift mode, constraints/shift.sdc as the timer read it" \
        pins.txt "signal pins by edge, with order, layer and position" \
        east_pins.txt "copy of flow/smu/east_pins.txt, east pins from north to south" \
        $::design.lef "abstract with outline, signal pins, M9 supply straps as pins, obstructions" \
        ${::design}_ss.lib "timing model at SS, 0.63 V, 100 C, functional mode, $wires" \
        ${::design}_ff.lib "timing model at FF, 0.77 V, 0 C, functional mode, $wires" \
        $::design.gds "layout of the final stage, SRAM macros as empty cells" \
        $::design.spef "parasitics extracted with the platform's rules"] $name
}

# What was written, from which stage, and why any view is missing
proc write_index {file} {
    set written {}
    set missing {}
    foreach name [list $::design.v ${::design}_physical.v scan_chains.txt spare_cells.txt ${::design}_func.sdc \
            ${::design}_shift.sdc pins.txt east_pins.txt $::design.lef ${::design}_ss.lib ${::design}_ff.lib \
            $::design.gds $::design.spef] {
        if {[file exists $::out/$name]} {
            lappend written $name
        } elseif {!$::routed && $name in [list $::design.gds $::design.spef]} {
            lappend missing $name "the latest stage is $::stage, and this view waits for the final stage"
        } elseif {$name eq "$::design.gds"} {
            lappend missing $name "the final stage left no GDS beside its database"
        } else {
            lappend missing $name "not found after the run"
        }
    }

    set out [open $file w]
    puts $out "smu hand-off views"
    puts $out ""
    puts $out "Written from $::env(VIEWS_DB), stage $::stage."
    if {!$::routed} {
        puts $out "The block is not routed yet, so its timing rests on estimated wires."
    }
    puts $out ""
    foreach name $written {
        puts $out [format "%-18s %s" $name [describe $name]]
    }
    if {[llength $missing]} {
        puts $out ""
        puts $out "Not written:"
        foreach {name reason} $missing {
            puts $out [format "%-18s %s" $name $reason]
            puts "views: $name not written, $reason"
        }
    }
    puts $out ""
    puts $out "Each SDC is the committed file as the timer read it on this layout, with the clocks propagated and"
    puts $out "every port delay counted from the register nearest the mean clock arrival (its -reference_pin)."
    puts $out "The timing models were written one corner a session, each from a copy of constraints/func.sdc"
    puts $out "without set_driving_cell. Setup and hold at the inputs and the minimum period include the block's"
    puts $out "derates (5% on cells and wires, 10% on the SRAM macros, whose views are typical only). The"
    puts $out "clock-to-output arcs and the clock tree delays do not."
    close $out
}

switch $session {
    layout {
        read_db $::env(VIEWS_DB)
        if {$routed && [[[ord::get_db_block] findNet core_clk] getWire] eq "NULL"} {
            error "the $stage stage has no routed wires"
        }

        # Netlists
        write_verilog -remove_cells [physical_only_cells] $out/$design.v
        write_verilog -include_pwr_gnd $out/${design}_physical.v

        # Pin order
        set count [write_pin_list $out/pins.txt [read_pin_list $east_pin_file]]
        file copy $east_pin_file $out/east_pins.txt
        puts "views: $count signal pins listed"

        # Abstract
        set straps [write_block_lef $out/$design.lef $supply_pin_layer]
        puts "views: $straps supply straps pinned on $supply_pin_layer"

        # Layout and parasitics
        # Extraction drops the router's patches, so it comes after every view that reads the wiring
        if {$routed} {
            if {$::env(VIEWS_GDS) ne ""} {
                file copy $::env(VIEWS_GDS) $out/$design.gds
            }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $out/$design.spef
        }

        # Functional constraints, resolved against this layout's trees
        load_parasitics
        set ::clock_tree_built 1
        read_sdc constraints/func.sdc
        write_sdc $out/${design}_func.sdc
    }
    shift {
        read_db $::env(VIEWS_DB)
        load_parasitics
        set ::clock_tree_built 1
        read_sdc constraints/shift.sdc
        write_sdc $out/${design}_shift.sdc
    }
    ss -
    ff {
        read_db $::env(VIEWS_DB)
        load_parasitics
        set ::clock_tree_built 1
        file mkdir $work
        read_sdc [copy_without_driving_cells constraints/func.sdc $work/func_$session.sdc]
        write_timing_model -library_name ${design}_$session $out/${design}_$session.lib
    }
    index {
        write_index $out/index.txt
    }
    default {
        error "unknown views session $session"
    }
}
