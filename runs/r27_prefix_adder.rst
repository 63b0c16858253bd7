r27: prefix adder and drain skid at 833 ps
==========================================

The first layout with the two fixes that run r26 called for, from commit 73c48f4: add_mod as a
prefix adder with the end-around carry in its tree (review finding SG2), and the drain skid loading
on every push (finding SG3). The flow settings are those of r26. ``make final`` took 4 minutes in
its own build folder, and the same sources built again later in ``build/smu``, once at four threads
and once at eight, gave the same synthesized netlist and the same final DEF byte for byte.

Synthesis gave 111,884 cells (r26: 109,882), so the prefix adders cost about 2,000 cells, and its
estimate put the clock 73 ps short (r26: 61 ps). The adder proof (``make add-mod-proof``) passed in
both of its engines, and the bench passed all twelve runs with the partial round at 9 cycles and
135.06 cycles a compression.

Flow
----

========  =======  ========  =========  ======  ============  ========
Stage     Setup    Hold SS   Hold FF    SLVT    Lane network  Cells
========  =======  ========  =========  ======  ============  ========
place     +4.6     +20.8     -          14.8%   74.2%         125,060
clock     -30.5    +20.7     +7.0       13.0%   74.4%         128,342
route     +6.0     +16.1     -0.7       -       -             -
eco       +6.0     +31.2     +9.4       -       -             -
========  =======  ========  =========  ======  ============  ========

Global route had no overflow, and the router left no violation. After the clock tree the worst
paths were the first stage of the S-box multipliers (``u_fourth.product`` into ``u_fifth.held``,
-30.5 ps), which the route stage's repair closed. The worst paths of the final layout in the flow are
the external layer into the context lanes (``ext_group[453]`` into ``lanes[221]``, +6.0 ps) and the
first multiplier stage (+8.0 ps). The walker's write data into the structure macros, the worst path
of r26, is no longer among the twenty worst.

``make path-slack`` times the east ready and valid inputs and the two adder stages of the lane
network on the ECO database with its extracted wires, at SS. Both layouts were read the same way:

==============================  ===========  ===========
Path                            r26          r27
==============================  ===========  ===========
``drain_ready``                 +20.4 ps     +76.5 ps
``res_ready``                   +121.6 ps    +218.0 ps
``upd_valid``                   +108.5 ps    +148.2 ps
``fill_valid``                  +134.5 ps    +111.2 ps
lane sum (into ``rest_sum``)    +42.3 ps     +108.8 ps
``int_sum``                     +65.8 ps     +105.0 ps
==============================  ===========  ===========

Sign-off's timing
-----------------

``signoff run --only slack,electrical`` on the final layout passed both checks (36 and 13 items)::

    figures: period_ns=0.833 setup_slack_ns=0.00932 hold_slack_ns=0.009132

==================  ===========  ===========
Slack, func mode    r26          r27
==================  ===========  ===========
Setup at SS         +8.5 ps      +9.3 ps
Setup at TT         +142.6 ps    +154.6 ps
Setup at FF         +195.7 ps    +187.7 ps
Hold at FF          +11.5 ps     +9.1 ps
Hold at TT          +19.5 ps     +15.5 ps
Hold at SS          +37.6 ps     +31.7 ps
==================  ===========  ===========

The worst setup path at sign-off is the external layer into the context lanes, as in the flow. In
shift mode the worst setup slack is +2.39 ns and the worst
hold +9.3 ps at FF.

Unchecked here
--------------

Only sign-off's slack and electrical checks ran on this layout. The whole sign-off, the own checks
and the views follow in run r28 on the same layout. ``upd_valid`` still reaches 35 flops, 33 of
them the batch unit's elapsed counter and its start flag, and is left so at +148.2 ps.
