r41: early ungated leaves
=========================

In run r40 the port register spread was 29.2 ps at SS against the 25 ps goal, set by
``u_intake.in_data[63]``. The east input registers keep their clocks, and those on five ungated
leaves (``clkbuf_leaf_399_core_clk`` to ``403``) were the earliest registers of the tree, about
30 ps before the ungated mean at SS.

The ECO stage now also gives an ungated leaf one BUFx2 cell in front of its buffer when the leaf is
a whole cell (25.1 ps at SS, 10.9 ps at FF) ahead of the ungated mean at both corners. Only those
five leaves qualified, so five cells run on every edge, about 0.01 mW by the 1.6 uW that a BUFx2
on core_clk draws. The clock stage and the route are those of run r40, byte for byte.

Sign-off judged the new layout's clocks and slack only (``signoff run signoff/smu.toml --only
clocks,slack -D build=<folder>``, 51 minutes, SIGNOFF PARTIAL with both checks passed)::

    port_skew/func/SS/core_clk 0.016975 ns (at most 0.04165), u_intake.in_data[11]$_DFF_P_/CLK
        at 0.4531, mean 0.4701; 0 of 934 port registers over
    port_skew/func/TT/core_clk 0.017415 ns (at most 0.04165), u_hazard.forward_digest[521]$_DFFE_PP_/CLK
        at 0.3498, mean 0.3323; 0 of 934 port registers over
    figures: period_ns=0.833 setup_slack_ns=0.009221 hold_slack_ns=0.007737

====================================================  ========  ========
Figure (sign-off)                                     r40       r41
====================================================  ========  ========
Port register spread, worst mode and corner           29.2 ps   17.5 ps
Skew over core_clk registers, worst corner            55.6 ps   47.1 ps
Setup WNS at SS                                       +9.2 ps   +9.2 ps
Hold WNS at FF                                        +7.7 ps   +7.7 ps
Mean insertion delay core_clk, SS                     470.0 ps  470.1 ps
Hold buffers (make hold-buffers)                      2,896     2,886
Delay cells on gated / ungated branches               10 / 0    10 / 5
====================================================  ========  ========

Sign-off's other checks, among them power, IR drop, the goals and the record, were not run on this
layout, and ``runs/signoff.csv`` still holds r40's figures, so a record run on this layout comes
before the release run. The own checks (``make own-checks``: four-state checks of RTL and netlist,
random starts, the clock gate check, scan shift, floorplan check, and the target check with 2,886
hold buffers and a lane peak of 66.6%), the views and the view check (26 checks, timing models
within -12.60 and +0.41 ps of the block) passed on it. Its LEF equals 2.1's once the pins are in
name order, and its pin lists equal 2.1's byte for byte.
