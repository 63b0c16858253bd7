r38: early gated groups delayed on the extracted wires
=====================================================

Trial E of run r37 held the skew after routing to 61.6 ps at SS, and left three kinds of early
sinks that the estimate at the clock stage had not shown: the bridge's 17 registers, which hang
straight on their gate (-2.4 ps against the ungated mean at the clock stage, -27.3 ps on the
extracted wires), the dirty group summaries (-1.6 and -16.1 ps) and three SRAM clock pins, up to
19.2 ps before the registers' mean where the specification allows 16 ps.

The ECO stage now measures every gate's group on the route's extracted wires, at SS and FF, and
puts BUFx2 cells in front of each gate whose group comes earlier than the ungated registers' mean,
as many as keep it no later than that mean at either corner. The cell's delay is read on the
cfg_clk loop: 25.1 ps at SS and 10.9 ps at FF. The clock stage and the route are those of trial E,
byte for byte.

::

    clock balance: u_dig_hi0.u_clock_gate.u_icg gets 1 delay cells
    clock balance: u_dig_lo0.u_clock_gate.u_icg gets 1 delay cells
    clock balance: u_str0.u_clock_gate.u_icg gets 1 delay cells
    clock balance: u_bridge.u_clock_gate.u_icg gets 1 delay cells
    clock balance: u_nodeport.u_dirty_group_gate.u_icg gets 1 delay cells
    clock balance: 5 delay cells, 25.1 ps at SS and 10.9 ps at FF a cell

==============================================  ================  ================
Figure (ECO database, flow's extraction)         r33 (2.1)         r38
==============================================  ================  ================
Skew over core_clk registers, SS / TT / FF       108.6 / 92.1 /    59.2 / 48.0 /
                                                 81.9 ps           45.0 ps
Mean latency of the registers, SS / TT / FF      496.3 / 353.1 /   499.0 / 351.6 /
                                                 271.4 ps          267.5 ps
SRAM clock pins against that mean, any corner    -4.4 to +30.0 ps  -1.5 to +12.6 ps
Clock tree cells, core_clk                       2,008             1,465
Delay cells on gated / on ungated branches       0 / 0             5 / 0
Clock power at the clock stage (r33 activity)    10.27 mW          5.13 mW
Total at the clock stage, without SRAM share     33.07 mW          28.03 mW
Worst gate enable, clock stage / ECO (SS)        +44.2 / +29.2 ps  +31.7 / +15.4 ps
Hold buffers                                     4,986             4,294
Setup at the end of the ECO stage (flow)         +4.0 ps           +4.3 ps
==============================================  ================  ================

The clock stage power uses the activity of the r33 sign-off run (``make stage-power``), so cells
that this tree adds or renames take propagated activity. The SRAM column for r33 is read from its
ECO database in the same way. Its +30.0 ps is structure SRAM 1 at SS, over the 16 ps of the
specification.

The worst enable is the forward digest gate of slot 0 entry 0, launched by the walker's
``dig_index[0]``: +15.4 ps at SS on the ECO database, just above the +15 ps that the plan asks for.
None of the five delayed groups launches it.

Hold buffers stayed over the 3,000 of the plan. Of the 4,294, the route stage put in 2,208 to pad
ends that met hold narrowly, which run r39 takes up.
