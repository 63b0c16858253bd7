r39: hold padding at the route stage
====================================

Run r38 left 4,294 hold buffers, against the plan's 3,000. The route stage's log shows where half of
them came from::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1639 endpoints meet hold too narrowly for coupling and variation. They are padded
    for up to 0.6 % of the area (3 % under skew on purpose); a -hold_margin just under 0
    (HOLD_SLACK_MARGIN) leaves that out, and lets hold fail by that much.
    [INFO RSZ-0032] Inserted 2208 hold buffers.

Release 2.1's route stage did the same (2,211 buffers). At a margin of exactly 0, the repair on the
global routes pads every end that meets hold narrowly, for coupling that sign-off does not model.
The route stage's hold margin is now -0.5 ps: it repairs only real misses on the global routes, and
the ECO stage, on the extracted wires with its margin of 5 ps, mends the rest.

The clock stage was byte for byte that of r38. In the ECO stage the clock balance then gave ten
groups a delay cell, five more than in r38 (the result counts, the allocator, the dirty summaries,
the valid mask and pending mask 1), and its hold repair put in 1,024 buffers.

================================================  ===========  ===========
Figure (ECO database, flow's extraction)          r38          r39
================================================  ===========  ===========
Hold buffers, route stage / ECO stage             2,331 / 214  123 / 1,024
Hold buffers in the layout                        4,294        2,896
of which port inputs / functional                 1,311 /      1,121 /
                                                  2,435        1,367
Hold at FF after the route stage / the ECO        -2.1 / +9.0  -2.2 / +8.2
Setup at the end of the ECO stage (flow)          +4.3 ps      +3.5 ps
Skew over core_clk registers, SS / TT / FF        59.2 / 48.0  62.4 / 47.5
                                                  / 45.0 ps    / 42.9 ps
Delay cells on gated / ungated branches           5 / 0        10 / 0
Worst gate enable on the ECO database (SS)        +15.4 ps     +42.2 ps
================================================  ===========  ===========

The skew at SS rose by 3.2 ps, between the same early ungated registers and the context groups of
lanes 3 and 9, which the builder hangs at the leaf level like registers and which come out 28 to 34
ps late. We tried moving such gates up one level of the tree at the clock stage and letting the ECO
stage delay them back: it moved 4 context gates and 14 spare gates, and the skew after routing rose
to 66.4 ps at SS with 3,107 hold buffers, so that step was taken out again.

This layout, with the route hold margin of -0.5 ps, is the one that sign-off judges in run r40.
