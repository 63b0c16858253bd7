r44: record sign-off with the slew stage
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 8f44b46, the layout of run r43 with the
slew stage after the ECO route, 102 minutes for sign-off in a build folder of its own. The slew
stage sized one cell::

    slew ECO: load_slew39517/Y, load_slew39517 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
    slew ECO: 1 cells sized, 0 gcells over capacity

and the route stayed free of violations. The ECO database is r43's byte for byte. Sign-off ended in
SIGNOFF OPEN, with the electrical check now passed and only the goals open, each on its row of
``signoff/pending``::

    PASS  electrical   13 of 13 items passed
    OPEN  goals        10 of 13 items passed
            fail clock_skew_ns: 0.060663 (at most 0.06)
            fail port_skew_ns: 0.03497 (at most 0.025)
            fail setup_slack_func_SS_ns: 0.001907 (at least 0.005)
    SIGNOFF OPEN smu (not signed off): 26 passed; open: goals

The lock check had nothing to compare in that folder, which lies outside the project's checkout, so
it stood N/A there. CI runs it on every landing. Every figure that sign-off records came out as in
run r43, so ``runs/signoff.csv`` did not change. 

The own checks passed (four-state checks of RTL and netlist, random starts, the clock gate check,
scan shift through 16 chains and 17,250 flops, the floorplan check) except the target check, on
the hold buffers (4,751 against 3,000, as in r43), and ``make`` exited 1 on that alone. The views
and the view check passed (26 checks), and the LEF and pin lists equal those of run r43.
