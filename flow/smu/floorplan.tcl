# smu floorplan: outline, macros, pins, taps, power grid, scan flops and permutation core region

source flow/smu/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc
check_constraints
set block [ord::get_db_block]

# Outline
# The outline was sized for the starting utilization from the netlist's cells and macros, with a
# height on a multiple of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um) meet. Since
# RTL freeze it is fixed (frozen_core in setup.tcl), and the utilization of the netlist is reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $frozen_core core_width core_height
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# All eight stand in the west strip, flush with the core edge. Every fakeram pin lies on its west edge
# (M4), so MY turns the pins east. Each bank pairs dig_lo and dig_hi face to face across a channel and
# puts str back to back with dig_hi, its pins toward the logic. The two path stacks stand one above the
# other between the banks, both turned east toward the sequencers. Faced to each other across a
# channel, their 1,042 signal pins could leave it only through its two ends, which overflowed at
# global route.
set ram [find_macro u_dig_lo0]
lassign [macro_size $ram] node_width node_height
set stack_ram [find_macro u_stack0]
lassign [macro_size $stack_ram] stack_width stack_height
set placed {}

foreach bank {1 0} y [list $y0 [expr {$y1 - $node_height}]] {
    set lo_x $x0
    set hi_x [expr {$lo_x + $node_width + $macro_channel}]
    set str_x [expr {$hi_x + $node_width}]
    dict set placed u_dig_lo$bank [place_macro_at [find_macro u_dig_lo$bank] $lo_x $y MY]
    dict set placed u_dig_hi$bank [place_macro_at [find_macro u_dig_hi$bank] $hi_x $y R0]
    dict set placed u_str$bank [place_macro_at [find_macro u_str$bank] $str_x $y MY]
}

set middle [expr {($y0 + $node_height + $y1 - $node_height) / 2}]
set stack_gap [expr {2 * $macro_halo}]
set lower_y [snap_down [expr {$middle - $stack_height - $stack_gap / 2}] 0.048]
set upper_y [snap_down [expr {$middle + $stack_gap / 2}] 0.048]
dict set placed u_stack0 [place_macro_at $stack_ram $x0 $upper_y MY]
dict set placed u_stack1 [place_macro_at [find_macro u_stack1] $x0 $lower_y MY]

dict for {name box} $placed {
    lassign $box left bottom right top
    if {$left < $x0 - 1e-6 || $bottom < $y0 - 1e-6 || $right > $x1 + 1e-6 || $top > $y1 + 1e-6} {
        error "macro $name at $box lies outside the core"
    }
    dict for {other other_box} $placed {
        lassign $other_box other_left other_bottom other_right other_top
        if {$name ne $other && $left < $other_right - 1e-6 && $other_left < $right - 1e-6
            && $bottom < $other_top - 1e-6 && $other_bottom < $top - 1e-6} {
            error "macros $name and $other overlap"
        }
    }
}
set strip_east [tcl::mathfunc::max {*}[lmap box [dict values $placed] {lindex $box 2}]]

# Channels and pin sides
# Global placement keeps out of the channels between facing macros and of a strip in front of the pins
# of each macro that faces the logic. The blockages are soft, so hold buffers for the macro inputs can
# be legalized there.
foreach bank {0 1} {
    lassign [dict get $placed u_dig_lo$bank] - bottom lo_right top
    lassign [dict get $placed u_dig_hi$bank] hi_left
    create_blockage -soft -region [list $lo_right $bottom $hi_left $top]
}
foreach name {u_str0 u_str1 u_stack0 u_stack1} {
    lassign [dict get $placed $name] - bottom right top
    create_blockage -soft -region [list $right $bottom [expr {$right + $pin_side_room}] $top]
}

# Taps, with rows cut back around every macro by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# East pins
# The list gives the neighbour's order, north to south. Pins alternate between the two layers, so each
# layer carries every second pin, and sit on their own layer's tracks.
set east_pins {}
set list_file [open $east_pin_file]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend east_pins $line
    }
}
close $list_file
set east_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(upd|res|fill|drain)_} [$bterm getName]]} {
        lappend east_ports [$bterm getName]
    }
}
if {[lsort $east_ports] ne [lsort $east_pins]} {
    error "$east_pin_file does not list exactly the [llength $east_ports] east ports"
}

set die_east [expr {$x1 + $core_margin}]
set east_step [expr {$core_height / [llength $east_pins]}]
# Track origin and pitch of the pin layers
set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
set index 0
foreach name $east_pins {
    set layer [lindex $east_pin_layers [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset pitch
    set y [expr {$y1 - ($index + 0.5) * $east_step}]
    set y [on_track $y $offset $pitch]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $die_east $y] -pin_size [list 0.192 $width] \
        -force_to_die_boundary
    incr index
}

# North pins
# Clocks and resets sit at the centre of the edge, the register interface and interrupt to the east of
# them and the scan pins to the west, all on M5 tracks.
set centre_pins {core_clk core_rst_n cfg_clk cfg_rst_n}
set east_side {}
set west_side {scan_en}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match s_axi_* $name]} {
        lappend east_side $name
    }
}
set east_side [concat [lsort -dictionary $east_side] irq]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend west_side "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set die_north [expr {$y1 + $core_margin}]
set centre [expr {($x0 + $x1) / 2}]
place_pin_row $centre_pins [expr {$centre - 1.5 * $north_pin_pitch}] $north_pin_pitch $die_north $north_pin_layer
place_pin_row $east_side [expr {$centre + 2.5 * $north_pin_pitch}] $north_pin_pitch $die_north $north_pin_layer
place_pin_row $west_side [expr {$centre - 2.5 * $north_pin_pitch}] -$north_pin_pitch $die_north $north_pin_layer

# Power grid
source flow/smu/pdn.tcl

# Scan flops
insert_scan_flops

# Permutation core region
# The whole permutation core (context registers, S-box units, lane network and their control) is
# fenced into one region in the middle of the logic east of the strip, so the loop from the context
# registers through the S-boxes and the lanes back to the context stays short. Left free, the placer
# put the S-box units 100 um north and south of the lanes. An inclusive region, which other cells may
# share, left the lane network at 85% peak density and the core_clk tree with 122 ps of skew after the
# clock stage, against 68% and 29 ps with the fence. The region is sized for the core's cells at
# perm_density, and it is made after the scan swap, whose new flops would else stay out of the group.
set perm_cells [instances_matching $perm_pattern]
if {![llength $perm_cells]} {
    error "no instance matches the permutation core pattern $perm_pattern"
}
set perm_area 0.0
foreach inst $perm_cells {
    set master [$inst getMaster]
    set perm_area [expr {$perm_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set region_area [expr {$perm_area / $perm_density}]
set logic_width [expr {$x1 - $strip_east}]
set region_width [expr {min(0.8 * $logic_width, sqrt($region_area))}]
set region_height [expr {$region_area / $region_width}]
set region_x [snap_down [expr {($strip_east + $x1 - $region_width) / 2}] 0.054]
set region_y [snap_down [expr {($y0 + $y1 - $region_height) / 2}] 0.27]
set region [odb::dbRegion_create $block perm]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $region_x] [to_dbu $region_y] \
    [to_dbu [expr {$region_x + $region_width}]] [to_dbu [expr {$region_y + $region_height}]]
set group [odb::dbGroup_create $region perm]
foreach inst $perm_cells {
    $group addInst $inst
}
puts [format "perm region %.1f x %.1f um at (%.1f, %.1f), %d cells, %.0f um2" \
    $region_width $region_height $region_x $region_y [llength $perm_cells] $perm_area]

# Grid columns in the region
# Each pair of M5 straps drops a via stack to the M2 rails in every row, which takes horizontal
# tracks on M2 and M4. Global route overflowed by a track in the gcells on those columns wherever the
# lane network stood packed on both sides, so placement keeps the cells there at half density. A
# column that meets a column of taps is cut back to the wider side of it, since fixed cells under a
# placement blockage fail the placement check.
set strap_columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
                lappend strap_columns [to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
}
set tap_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        lappend tap_spans [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
    }
}
set tap_spans [lsort -unique $tap_spans]
set region_x1 [expr {$region_x + $region_width}]
set region_y1 [expr {$region_y + $region_height}]
set column_count 0
foreach x [lsort -real -unique $strap_columns] {
    if {$x <= $region_x || $x >= $region_x1 || ([info exists last_x] && $x - $last_x < $strap_column_width)} {
        continue
    }
    set last_x $x
    set left [expr {$x - $strap_column_width / 2}]
    set right [expr {$x + $strap_column_width / 2}]
    foreach span $tap_spans {
        lassign $span tap_left tap_right
        if {$tap_left < $right && $tap_right > $left} {
            if {$tap_left - $left > $right - $tap_right} {
                set right $tap_left
            } else {
                set left $tap_right
            }
        }
    }
    create_blockage -region [list $left $region_y $right $region_y1] -max_density $strap_column_density
    incr column_count
}
puts "perm region: $column_count grid columns held to $strap_column_density% density"

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook floorplan
report_floorplan $build/reports/floorplan
save_stage floorplan
