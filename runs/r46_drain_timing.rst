r46: timing sign-off of the drain register without its reset term
==================================================================

The layout of commit 9b52313: the drain register without its reset term (commit 2780dc7), the
detoured nets routed again after each detailed route (commit 4cafd8e, see run r45), and the slew
stage's delay cells on hold ends under the ECO stage's margin (commit 9b52313). ``make final
THREADS=8`` in an empty build folder took about 7 minutes, and two builds from empty folders gave
the same DEF byte for byte.

Only sign-off's timing and clock checks were run on this layout, and the full sign-off was not:
``signoff run signoff/smu.toml --only clocks,slack`` on the layout before the slew stage's delay
cell (57 minutes, the clock check running beside the slack check), then ``--only slack`` on
the final layout (19 minutes). Power, IR drop, DRC, LVS, the electrical check, the goals and the
record were not run, so their figures in the README remain those of runs r43 and r44 on the
earlier layout.

Routing the detoured nets again
-------------------------------

The route stage ripped up 52 nets and the ECO stage 28, over 0.87 vias per micron (three times the
median of 0.29)::

    detoured nets: 52 of 1872 routed again, over 0.87 vias per um
    detoured nets: 28 of 1872 routed again, over 0.87 vias per um

The nets came back shorter and with fewer vias, though still above the median:
``rd_out[12]`` went from 243.4 um with 391 vias to 217.0 um with 184, and ``rd_out[17]`` from
249.5 um with 397 vias to 206.1 um with 178. The flow's setup at SS on the ECO database went from
-88.9 ps to +3.7 ps, and the structure SRAM's read paths left the list of worst paths.

The first timing sign-off
-------------------------

Setup passed, and hold at FF missed by 1.0 ps on one scan link between spare clusters::

    FAIL  slack        35 of 36 items passed, 1317 s
            fail hold/func/FF: -0.001042 ns (at least 0), spare_d6_flop3/QN to spare_d7_flop0/SI
    PASS  clocks       16 of 16 items passed, 3354 s

The flow read that path at +2.0 ps at FF, under the ECO stage's 5 ps margin, after the stage's own
route. The slew stage now gives each hold end under that margin a delay cell on the extracted
wires. On this layout it put one BUFx2 in front of ``spare_d7_flop0/SI``::

    slew ECO: hold at FF 2.0 ps at spare_d7_flop0/SI
    slew ECO: 0 cells sized, 1 delay cells, 0 gcells over capacity

and the flow's worst hold at FF went to +10.6 ps. The cell touches no clock net.

The final layout
----------------

::

    PASS  slack        36 of 36 items passed, 1115 s
    figures: period_ns=0.833 setup_slack_ns=0.010817 hold_slack_ns=0.010627

=========================================  ===============  ==============
Figure (sign-off unless named)             r43 / r44        r46
=========================================  ===============  ==============
Setup WNS at SS, functional                +1.9 ps          +10.8 ps
Worst setup path at SS                     drain_ready      free_quarter_count[9] to free_nodes[8]
Setup WNS at SS, shift                     n/a              +1173.2 ps
Hold WNS at FF / TT / SS                   +6.9 / 15.8 /    +10.6 / 15.9 /
                                           28.6 ps          32.1 ps
Clock skew, core_clk registers             60.7 ps          72.0 ps
Port register spread, functional, SS       25.8 ps          26.3 ps
Port register spread, functional, FF       21.1 ps          28.1 ps
Port register spread, shift, SS            35.0 ps          44.4 ps
Mean core_clk latency, SS / TT / FF        478.7 / 338.5 /  478.3 / 337.8 /
                                           258.4 ps         257.9 ps
Mean cfg_clk latency, SS / TT / FF         466.2 / 318.3 /  483.1 / 331.1 /
                                           233.1 ps         243.1 ps
Hold buffers (make hold-buffers)           4,751            4,138
SLVT share (target check)                  16.2%            17.1%
Lane network peak (target check)           68.7%            70.8%
Placed cells                               133,445          133,928
Synthesized cells                          111,700          111,629
=========================================  ===============  ==============

The clock figures were read before the slew stage's delay cell, which changes no clock net. The
skew and port register spread goals were not judged here (the goals check was not run), but the
figures lie over them, and they stand in ``signoff/pending`` with the hold buffer target. The flow
reads ``drain_ready`` to ``drain_out[93]`` at +9.0 ps at SS, and it is no longer the worst path.

The own checks passed on the final layout (four-state checks of RTL and netlist, random starts,
the clock gate check, scan shift through 16 chains and 17,262 flops, the floorplan check), except
the target check on the hold buffers (4,138 against 3,000). The views and the view check passed
(26 checks), and the LEF and the pin lists equal run r43's byte for byte.

A trial with a setup margin of 8 ps in the ECO stage's repair, in place of 3 ps, gave +4.8 ps at
SS in the flow against +3.7 ps, on the same paths, and was not taken.

``make scan-enable`` on the ECO database reads the worst ``scan_en`` setup path at SS as 1.69 ns
inside the block, with +1115.5 ps of slack. At FF it reads hold at ``spare_c7_flop3/SE`` at
-4.9 ps, where sign-off's hold check of shift mode reads no miss (worst +10.6 ps at FF). The cause
of this difference was not traced.
