r35: the core_clk tree of release 2.1
======================================

This run changed nothing. It read the clock stage and the ECO database of the 2.1 layout, rebuilt
from the release sources (commit 762f015) at four threads, which r33 showed to give the same final
DEF as eight. The clock arrival of every clock sink was taken one corner a session
(``make clock-latency``, with ``scripts/clock_latency.tcl`` and ``scripts/clock_groups.py``), the
clock stage on estimated wires and the ECO database on the flow's extracted ones. Hold buffers were
sorted by the launching and capturing register of their worst path (``make hold-buffers``, which
now writes both ends), and clock tree cell power was read from the r33 sign-off run's per-instance
power (``scripts/clock_power_window.py``).

Latency by group
----------------

Skew over every core_clk register (spare flops included) by these scripts, against sign-off's
97.8 ps at SS in r33:

=========================  ========  ========  ========
Stage                      SS        TT        FF
=========================  ========  ========  ========
Clock stage (estimated)    56.7 ps   54.9 ps   52.9 ps
ECO database (extracted)   108.6 ps  92.1 ps   81.9 ps
=========================  ========  ========  ========

The tree builder's own report at the clock stage was 447.5 to 494.6 ps (47.1 ps). On the ECO
database, in ps (earliest, mean, latest):

==================================  =====  ======  =================  =================  =================
Group                               Sinks  Levels  SS                 TT                 FF
==================================  =====  ======  =================  =================  =================
Ungated registers                   3,340  8       468.8 489.8 510.1  334.6 348.7 363.6  255.6 267.8 281.3
Spare flops (75 spare gates)        296    1-2     460.3 500.2 531.8  323.2 354.3 372.7  244.9 270.7 287.1
SRAM clock pins (8 gates)           8      1       494.1 ... 526.3    349.8 ... 375.1    267.0 ... 288.8
Bridge                              17     0       465.0 467.7 468.8  329.0 331.7 332.8  251.1 253.9 254.9
S-box unit 1                        582    3       464.6 472.3 485.7  329.1 337.6 349.5  251.9 261.4 272.5
Node port allocator                 644    2       467.4 472.9 475.3  334.3 338.1 340.3  257.0 260.0 262.1
Forward slot 0 entry 0              248    2       495.5 518.9 568.9  348.8 365.3 409.4  261.5 278.3 316.1
Intake slot 1                       322    3       486.1 520.8 566.4  334.6 371.2 415.3  251.0 286.2 326.8
Sequencer 1 group 1                 248    2       509.7 526.2 554.5  358.0 375.0 403.9  272.3 289.3 315.7
Context 1 lane 12                   31     1       524.2 526.0 528.6  379.7 381.3 383.3  296.8 298.3 300.1
==================================  =====  ======  =================  =================  =================

The early groups are small ones with their gate next to them (bridge, free counts, allocator) and
the S-box units. The late ones are the groups whose registers spread over the block: the sequencer
groups (x from 53 to 187 um, y from 37 to 245 um), the forward entries and the intake slots, and
some lane context groups. Between the clock stage and the ECO database these moved 20 to 46 ps
later, and the ungated registers only 3 ps on the mean.

Why the late groups are late
----------------------------

The permutation core's fence is exclusive, and the tree's buffers join no group, so the tree
builder's legalizer puts every clock buffer and every gate of another unit outside the fence.
Fourteen gates, 11 of them new in 2.1, moved during the tree build from where placement had put
them to the fence's west edge (x = 65 to 75 um, y = 90 to 131 um). A buffer next to each drives a net of
up to 105 um, across the fence, to leaf buffers by the east edge. The latest register of r33,
``forward_digest[28]`` of slot 0 entry 0, hangs on such a net::

    stage   buffer at the west edge          leaf at x = 179.5 um           register
    clock   458.4 ps, slew at leaf  89.8 ps  522.9 ps                       522.9 ps
    ECO     484.3 ps, slew at leaf 178.2 ps  568.9 ps                       568.9 ps

The estimate of such long nets is 40 to 50 ps short, which the tree builder itself expects when
asked for a skew limit (CTS-0912: "routing may add 49.2 ps").

The row of buffers at y = 235 um
--------------------------------

The fence's top edge lies at y = 234.6 um. In the window x = 115 to 141 um, y = 230 to 240 um stand
78 clock tree cells, 46 of them leaf buffers of the two S-box units and 10 of the lane 14 context
groups, whose registers lie inside the fence below them, and 15 ungated leaves of level 7. They are
the leaves that the legalizer pushed out of the fence, and they make the worst static IR node of
r33. By the r33 sign-off run's per-instance power, the worst 15 um window of clock tree cells holds
1.114 mW (99 cells, x = 60 to 75 um, y = 134 to 149 um, the gates' corner at the fence's west
edge). The worst window on the row at y = 235 um (x = 121 to 136 um) holds 0.505 mW in 58 cells.
The 0.69 mW of the plan for that row was not reproduced by this script.

Hold buffers by launching and capturing group
---------------------------------------------

Of the 4,986 hold buffers, 1,050 serve port inputs, 541 SRAM inputs and 3,176 paths inside core_clk.
Two kinds of group pairs hold 2,192 of those 3,176:

=========================================  ===================================  =======
Launch                                     Capture                              Buffers
=========================================  ===================================  =======
Intake queue 0                             Intake slot 1, slot 0                824
Sequencer 1 group 3, sequencer 0 group 3   Forward entries (all four)           1,368
Walker                                     Stack 1 and structure 1 SRAMs        287
Ungated registers                          Intake queue 1, ungated, structure 1 291
=========================================  ===================================  =======

In each the capture group is a late, spread group and the launch group an earlier one.

Delay for a tree balanced at the ungated latency
------------------------------------------------

Against the ungated mean (489.8 ps at SS on the ECO database), seven groups are early by 8 to 22 ps:
the bridge, free count 2 and 0, the allocator, both S-box units and intake queue 1. One or two
BUFx2 delay buffers above each of their gates (23 ps a buffer at SS, as measured by the cfg_clk
loop) would bring them in: nine cells at about 1.6 uW each on core_clk (the cfg_clk delay buffers
draw 0.78 uW at half the rate in r33), so about 0.015 mW. The late groups (sequencer groups,
forward entries, intake slots, ten lane context groups, the walker), which reach 526 ps on the mean
and 569 ps at the latest, cannot be met by delay without moving the 3,340 ungated registers too,
which the plan rules out. They have to come earlier, and the cause above says how: leaf buffers
among their registers and gates on the shortest way from the root.

Figures
-------

==========================================  ========
Figure (2.1, r33 layout)                    Value
==========================================  ========
Clock tree cells (core_clk / cfg_clk)       2,008 / 15
Clock tree wire at the tree build           77,884 um
Insertion delay, tree build (SS)            447.5 to 494.6 ps
Hold buffers                                4,986
Clock tree cell power, worst 15 um window   1.114 mW
==========================================  ========
