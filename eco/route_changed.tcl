# Route of the changed nets of a metal-only ECO, with every other net held as it is

# The settings name a build folder, and with one corner nothing is written there
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) [file dirname $::env(ECO_DEF_OUT)]
}
source flow/smu/setup.tcl
file delete $::env(ECO_DEF_OUT)
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Changed nets
# A listed net that still has wiring loses it here, so that a held net can be routed again by adding
# it to the list, with the patched DEF left as it is.
set changed {}
set in [open $::env(ECO_NETS)]
foreach name [split [read $in] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in $::env(ECO_DEF_IN)"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name $net
}
close $in
puts "eco: [dict size $changed] changed nets"

# Held nets
# Every other net becomes special, with its wires copied shape for shape into special wires, so that
# the router keeps them as obstacles and routes only the changed nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# Global and detailed route
# The global router writes its congestion report only where gcells overflow, so an empty file stands
# for none, as in the route stage.
set_route_layers
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
if {![file exists $reports/congestion.rpt]} {
    close [open $reports/congestion.rpt w]
}
lassign [split $signal_layers -] bottom_layer top_layer
set routed [catch {detailed_route -output_drc $reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer} message]

# Pins shut in
# A pin that was open before, such as a spare's output, can lie under held wires on M1 and M2 with
# no way in left, and the router then stops. The held nets with wires or vias on the changed nets'
# pins are listed, so that those in the way can be added to the changed nets and routed again.
if {$routed != 0} {
    # Changed pins by 1 um band of y
    set bands {}
    dict for {name net} $changed {
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            for {set band [expr {[$pin yMin] / 1000}]} {$band <= [$pin yMax] / 1000} {incr band} {
                dict lappend bands $band $iterm
            }
        }
    }
    # Held wires on M1 and M2 and vias from them, against the pins in their bands
    set covered {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getBottomLayer]
                }
                if {[$layer getRoutingLevel] > 2} {
                    continue
                }
                for {set band [expr {[$box yMin] / 1000}]} {$band <= [$box yMax] / 1000} {incr band} {
                    if {![dict exists $bands $band]} {
                        continue
                    }
                    foreach iterm [dict get $bands $band] {
                        set pin [$iterm getBBox]
                        if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin]
                            && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]} {
                            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                            dict lappend covered $pin_name [$net getName]
                        }
                    }
                }
            }
        }
    }
    dict for {pin nets} $covered {
        puts "eco: held nets on $pin: [join [lsort -unique $nets]]"
    }
    error "the router stopped: $message. Held nets that shut a changed pin in can be listed too."
}

# Checks
# Every changed net of two or more pins must end with wiring, and no violation of the router may
# name a changed net. A net that the change left with one pin needs no wiring. Violations among the
# held nets alone are counted but do not stop the ECO.
set unrouted {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
set violations [count_markers $reports/drc.rpt]
set in [open $reports/drc.rpt]
set on_changed 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $in]] {
    foreach source [split [string trim $sources]] {
        if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
            incr on_changed
            break
        }
    }
}
close $in
puts "eco: router violations $violations, on changed nets $on_changed"
if {$unrouted ne ""} {
    error "changed nets left without wiring: [join $unrouted]"
}
if {$on_changed > 0} {
    error "$on_changed router violations on changed nets, see $reports/drc.rpt"
}

# The held nets are written as special nets here, so only the changed nets' entries are taken from
# this DEF into the patched one
write_def $::env(ECO_DEF_OUT)
