# Release 1.3 FULL interrupt, wired in metal on the spare cells of the routed release 1.2 layout.
# The logic is that of eco/rtl.patch, built from the spare gates of three clusters: hazard for the
# two core flops, regs and d9 for the two cfg flops, the interrupt and the read mux. Every cell stays
# where it is; only connections change, and the nets that change lose their wiring for the router.

source flow/smu/setup.tcl
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build
read_db $build/final/$design.odb
set block [ord::get_db_block]

# Queries
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[instance $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

# The cell that drives a net, and the net on one of its pins
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Through hold and repair buffers back to the logic that makes a net
proc logic_driver {net} {
    set inst [driver_of $net]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [driver_of [input_net $inst A]]
    }
    return $inst
}

# Every copy of a signal through buffers and inverters, with its polarity against the start
proc signal_copies {net} {
    set copies [list [list $net 0]]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] copy polarity
        foreach iterm [$copy getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [[$iterm getInst] findITerm Y]
                set inverts [regexp {INV} $master]
                lappend copies [list [$output getNet] [expr {$polarity ^ $inverts}]]
            }
        }
    }
    return $copies
}

# The copy of a signal, in the wanted polarity, with a pin nearest to a cluster's clock gate
proc nearest_copy {net polarity cluster} {
    lassign [[instance spare_${cluster}_gate0] getLocation] x y
    set best ""
    set best_distance 1e12
    foreach copy [signal_copies $net] {
        lassign $copy candidate sense
        if {$sense != $polarity} {
            continue
        }
        foreach iterm [$candidate getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# Register outputs (QN, so each is the inverse of the register's value)
set not_status_263 [pin_net {u_result.res_data[263]$_DFFE_PP_} QN]
set not_status_256 [pin_net {u_result.res_data[256]$_DFFE_PP_} QN]
set not_sent [nearest_copy [pin_net {u_result.sent$_SDFF_PP0_} QN] 0 hazard]
set not_w_data_2 [pin_net {u_regs.w_data[2]$_DFFE_PP_} QN]
set not_sent_full [pin_net spare_hazard_flop0 QN]
set not_full_pending [pin_net spare_hazard_flop1 QN]
set not_full_enable [pin_net spare_regs_flop0 QN]
set not_full_status [pin_net spare_regs_flop1 QN]

# Resets, each from its synchronizer's output (QN, the inverse of rst)
set core_rst [nearest_copy [pin_net {u_core_rst_sync.rst$_DFF_P_} QN] 1 hazard]
set cfg_rst [nearest_copy [pin_net {u_cfg_rst_sync.rst$_DFF_P_} QN] 1 regs]

# Cfg edge of the bridge: the last term of error_pending's hold, in the AO221 behind its D inverter
set error_inverter [logic_driver [pin_net {u_bridge.error_pending$_SDFF_PP0_} D]]
set error_hold [driver_of [input_net $error_inverter A]]
set cfg_edge_next [input_net $error_hold B2]

# Write decodes, from the logic of bit 1: the IRQ_ENABLE write select and its inverse sit on the
# OA22 that makes irq_enable[1]'s next value, and the IRQ_STATUS write select on the AO32 of
# irq_status[1]
set enable_next [logic_driver [pin_net {u_regs.irq_enable[1]$_SDFF_PP0_} D]]
set enable_mux [driver_of [input_net $enable_next B]]
set enable_write [input_net $enable_mux A2]
set not_enable_write [input_net $enable_mux B1]
set status_next [logic_driver [pin_net {u_regs.irq_status[1]$_SDFF_PP0_} D]]
set status_write [input_net [driver_of [input_net $status_next B]] A2]

# Read decodes, from the OA33 that reads both bit-1 flops: A1 is high outside words 0x004 to
# 0x007, A2 is high off word 0x005 and B2 off word 0x004. The read strobe is the select of every
# r_data bit, taken from the AO32 of r_data[1].
foreach iterm [[pin_net {u_regs.irq_status[1]$_SDFF_PP0_} QN] getITerms] {
    if {[string match OA33* [[[$iterm getInst] getMaster] getName]]} {
        set read_mux [$iterm getInst]
    }
}
set not_irq_words [input_net $read_mux A1]
set not_status_word [input_net $read_mux A2]
set not_enable_word [input_net $read_mux B2]
set read_take [input_net [logic_driver [pin_net {u_regs.r_data[1]$_SDFFE_PP0P_} D]] A1]

# Next values of the two registers that the change extends
set irq_next [pin_net {u_regs.irq$_SDFF_PP0_} D]
set read_next [pin_net {u_regs.r_data[2]$_SDFFE_PP0P_} D]

# Rewiring
set changed {}
set used {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst_name pin net} {
    set inst [instance $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed [$old getName] $old
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
    if {[string match spare_* $inst_name] && $inst_name ni $::used} {
        lappend ::used $inst_name
    }
}

# Output of a spare gate onto a new net, which the gate's loads then join
proc drive {inst_name pin name} {
    set net [new_net $name]
    connect $inst_name $pin $net
    return $net
}

# Spare gates are dont_touch: clear it on the ones used, and only those
foreach name {
    spare_hazard_nor0 spare_hazard_nor1 spare_hazard_oai0 spare_hazard_inv0
    spare_regs_nor0 spare_regs_nor1 spare_regs_ao0 spare_regs_inv0 spare_regs_inv1 spare_regs_oai0
    spare_regs_nand0 spare_regs_aoi0 spare_regs_buf0 spare_regs_buf1 spare_d9_buf0 spare_d9_buf1
    spare_d9_nor0 spare_d9_nor1 spare_d9_oai0 spare_d9_inv0 spare_d9_ao0
    spare_f5_buf0 spare_e5_buf0 spare_fill4_buf0 spare_d7_buf0 spare_hazard_buf0
} {
    [instance $name] setDoNotTouch 0
}

# Open clock gates: the used flops load at every edge of their clock
connect spare_hazard_gate0 ENA [pin_net spare_hazard_tiehi0 H]
connect spare_regs_gate0 ENA [pin_net spare_regs_tiehi0 H]

# Long wires
# Three signals cross the block to reach the new logic, and their own drivers left 0.35 to 0.51 ns
# of slew at SS against the limit of 0.32 ns (run r24). Each now goes through spare buffers that
# stand on its way: status bit 0 and the bridge's cfg edge through two, full_pending through one.
proc repeat {net buffers name} {
    set index 0
    foreach buffer $buffers {
        set out [drive $buffer Y ${name}_[incr index]]
        connect $buffer A $net
        set net $out
    }
    return $net
}
set status_256_far [repeat $not_status_256 {spare_f5_buf0 spare_e5_buf0} eco_not_status_256]
set cfg_edge_far [repeat $cfg_edge_next {spare_fill4_buf0 spare_d7_buf0} eco_cfg_edge_next]
set full_pending_far [repeat $not_full_pending spare_hazard_buf0 eco_not_full_pending]

# Core: sent_full <= status bits 7 and 0 of the result register
set sent_full_next [drive spare_hazard_nor0 Y eco_sent_full_next]
connect spare_hazard_nor0 A $not_status_263
connect spare_hazard_nor0 B $status_256_far
connect spare_hazard_flop0 D $sent_full_next

# Core: full_pending <= !rst && (sent && sent_full || full_pending && !cfg_edge_next)
set full_pending_hold [drive spare_hazard_oai0 Y eco_full_pending_hold]
connect spare_hazard_oai0 A1 $not_sent
connect spare_hazard_oai0 A2 $not_sent_full
connect spare_hazard_oai0 B1 $not_full_pending
connect spare_hazard_oai0 B2 $cfg_edge_far
set not_full_pending_hold [drive spare_hazard_inv0 Y eco_not_full_pending_hold]
connect spare_hazard_inv0 A $full_pending_hold
set full_pending_next [drive spare_hazard_nor1 Y eco_full_pending_next]
connect spare_hazard_nor1 A $core_rst
connect spare_hazard_nor1 B $not_full_pending_hold
connect spare_hazard_flop1 D $full_pending_next

# Cfg: full_enable <= !rst && (write ? w_data[2] : full_enable)
set not_enable_hold [drive spare_regs_ao0 Y eco_not_full_enable_hold]
connect spare_regs_ao0 A1 $enable_write
connect spare_regs_ao0 A2 $not_w_data_2
connect spare_regs_ao0 B1 $not_enable_write
connect spare_regs_ao0 B2 $not_full_enable
set full_enable_next [drive spare_regs_nor0 Y eco_full_enable_next]
connect spare_regs_nor0 A $cfg_rst
connect spare_regs_nor0 B $not_enable_hold
connect spare_regs_flop0 D $full_enable_next

# Cfg: full_status <= !rst && (full_status && !(write && w_data[2]) || full_pending)
set not_status_write [drive spare_regs_inv0 Y eco_not_full_status_write]
connect spare_regs_inv0 A $status_write
set status_clear [drive spare_d9_nor0 Y eco_full_status_clear]
connect spare_d9_nor0 A $not_status_write
connect spare_d9_nor0 B $not_w_data_2
set status_hold [drive spare_d9_oai0 Y eco_full_status_hold]
connect spare_d9_oai0 A1 $not_full_status
connect spare_d9_oai0 A2 $status_clear
connect spare_d9_oai0 B1 $full_pending_far
connect spare_d9_oai0 B2 [pin_net spare_d9_tielo0 L]
set not_status_hold [drive spare_d9_inv0 Y eco_not_full_status_hold]
connect spare_d9_inv0 A $status_hold
set full_status_next [drive spare_d9_nor1 Y eco_full_status_next]
connect spare_d9_nor1 A $cfg_rst
connect spare_d9_nor1 B $not_status_hold
connect spare_regs_flop1 D $full_status_next

# Cfg: irq gets the FULL term
connect spare_d9_ao0 A1 $irq_next
connect spare_d9_ao0 A2 [pin_net spare_d9_tiehi0 H]
connect spare_d9_ao0 B1 $full_status_next
connect spare_d9_ao0 B2 $full_enable_next
set irq_with_full [drive spare_d9_ao0 Y eco_irq_next]
connect {u_regs.irq$_SDFF_PP0_} D $irq_with_full

# Cfg: bit 2 of the read data gets FULL of IRQ_ENABLE and IRQ_STATUS
set read_full_word [drive spare_regs_oai0 Y eco_read_full_word]
connect spare_regs_oai0 A1 $not_status_word
connect spare_regs_oai0 A2 $not_full_status
connect spare_regs_oai0 B1 $not_enable_word
connect spare_regs_oai0 B2 $not_full_enable
set not_read_full_taken [drive spare_regs_nand0 Y eco_not_read_full_taken]
connect spare_regs_nand0 A $read_take
connect spare_regs_nand0 B $read_full_word
set read_full [drive spare_regs_nor1 Y eco_read_full]
connect spare_regs_nor1 A $not_read_full_taken
connect spare_regs_nor1 B $not_irq_words

# The 1.2 hold repair put two buffers on the D path of r_data[2]. The new term would pass them by
# and make the shortest path from the AXI read address 21 ps faster (run r23), and with two buffers
# of its own it was still 3 ps faster and the timing model read that address's hold too easy (run
# r24). It goes through four, those of clusters regs and d9, and so stays longer than the old path.
set read_full_late [repeat $read_full {spare_regs_buf0 spare_regs_buf1 spare_d9_buf0 spare_d9_buf1} eco_read_full]
set not_read_with_full [drive spare_regs_aoi0 Y eco_not_read_next]
connect spare_regs_aoi0 A1 $read_next
connect spare_regs_aoi0 A2 [pin_net spare_regs_tiehi0 H]
connect spare_regs_aoi0 B1 $read_full_late
connect spare_regs_aoi0 B2 [pin_net spare_regs_tiehi0 H]
set read_with_full [drive spare_regs_inv1 Y eco_read_next]
connect spare_regs_inv1 A $not_read_with_full
connect {u_regs.r_data[2]$_SDFFE_PP0P_} D $read_with_full

# dont_touch again on the gates used, so that every spare gate and tie cell has it as in 1.2
foreach name $used {
    set inst [instance $name]
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
        error "eco: [$inst getName] has lost dont_touch"
    }
}

# The changed nets lose their wiring
set names [lsort [dict keys $changed]]
foreach name $names {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Spares used, with every pin and its net
set list [open $eco_build/spares_used.txt w]
foreach name [lsort $used] {
    set inst [instance $name]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            puts $list "$name [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
}
close $list

set file [open $eco_build/changed_nets.txt w]
puts $file [join $names \n]
close $file
puts "eco: [llength $used] spare cells used, [llength $names] nets changed"

write_db $eco_build/rewired.odb
write_def $eco_build/rewired.def
