r09: a skew bound on the clock tree (not taken)
===============================================

This run repeats run r08 with one change in the clock stage: ``clock_tree_synthesis -max_skew 30``
(ps). It was judged at the ECO stage and not taken.

In r08 most of the remaining hold buffers sit on port inputs, because the east port registers are
clocked up to 50 ps after the mean arrival at FF that the port budgets count from, and the tree
builder spends skew on data paths where it has no bound. A bound of 30 ps was meant to bring those
registers closer to the mean.

The tree builder met the bound by delaying the whole tree. It reported::

    Latency 593.9 - 619.7 ps, skew 25.9 ps, largest slew at a register 43.9 ps, wire 61502 um
    clock: core_clk 598.1 ps, cfg_clk 601.8 ps at SS, 19 delay buffers on cfg_clk

against about 419 ps of core_clk latency in r08. The longer clock paths carry more derate, and the
macros and ports sit further from the registers in time::

    figure                        r08        r09
    ECO, setup WNS at SS          +3.1 ps    +14.1 ps
    ECO, hold WNS at FF           +9.8 ps    +10.5 ps
    hold buffers, port inputs     1,186      1,305
    hold buffers, functional      599        1,090
    hold buffers, SRAM inputs     102        394
    hold buffers, total           1,931      2,848
    wire length after the ECO     1,564,976  1,571,890 um

Setup improved by 11 ps in the flow, but the block gained 900 hold buffers, 180 ps of clock latency
and 8 more delay buffers on cfg_clk, so the tree stays without a skew bound, as in r08. Sign-off was
not run on this layout.
