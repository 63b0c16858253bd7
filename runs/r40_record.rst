r40: record sign-off of the planned tree
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 4c7bee6 (the layout of run r39), in the
working build folder, 121 minutes. Sign-off ended in SIGNOFF FAIL with 27 checks passed and one
failed, the goals, on the port register spread::

    FAIL  goals        12 of 13 items passed, 0 s
            fail port_skew_ns: 0.029165 (at most 0.025)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smu (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every other goal passed, among them the skew and IR drop goals that failed on 2.1 (run r36)::

    goals power_mw pass 58.06 (at most 64)
    goals clock_skew_ns pass 0.055607 (at most 0.06)
    goals ir_drop_pct pass 1.1164 (at most 2.5)
    goals setup_slack_func_SS_ns pass 0.009247 (at least 0.005)
    goals setup_slack_shift_SS_ns pass 2.4466 (at least 0.005)
    clocks port_skew/func/SS/core_clk pass 0.029165 ns (at most 0.04165),
        u_intake.in_data[63]$_DFF_P_/CLK at 0.4408, mean 0.47; 0 of 934 port registers over
    ir drop/VDD pass 1.1164 % (at most 3), 7.81 mV at clkbuf_leaf_34_core_clk (158.058, 210.33)

The own checks passed (four-state simulation of RTL and netlist, random starts, the clock gate
check, scan shift through 16 chains, floorplan check, and the target check with 2,896 hold buffers
against 3,000), and so did the views and the view check (26 checks; timing models within -12.59
and +0.40 ps of the block). ``make`` exited 1, on sign-off's verdict alone. The LEF equals 2.1's
line for line once its pins are in name order (1,023 pins), and ``pins.txt`` and ``east_pins.txt``
equal 2.1's byte for byte (compared with the LEF comparison script of the 1.3 release, def0555,
against the views of the 2.1 layout).

The port register that sets the spread is ``u_intake.in_data[63]``, 29.2 ps before the mean at SS
(21.3 ps at TT, 17.8 ps at FF). The east input registers keep their clocks, and those on five
ungated leaves (399 to 403) are the earliest registers of the tree, 30 ps ahead of the ungated
mean. Run r41 delays those leaves.

Before and after
----------------

================================================  ================  ================
Figure (sign-off unless named)                     2.1 (r33)         r40
================================================  ================  ================
Skew over core_clk registers, worst corner         97.8 ps (SS)      55.6 ps (SS)
Port register spread, worst mode and corner        37.6 ps (TT)      29.2 ps (SS)
Mean insertion delay core_clk, SS / TT / FF        462.6 / 330.5 /   470.0 / 332.3 /
                                                   255.1 ps          253.5 ps
Mean insertion delay cfg_clk, SS / TT / FF         440.9 / 303.5 /   464.0 / 319.1 /
                                                   223.7 ps          234.9 ps
Clock power                                        10.39 mW          5.01 mW
Power at the workload, TT                          63.26 mW          58.06 mW
Energy per compression (power times 112.5 ns)      7.12 nJ           6.53 nJ
Static IR drop, VSS / VDD                          2.79 / 2.67%      1.08 / 1.12%
Clock tree cells, worst 15 um window (own script)  1.114 mW          0.177 mW
Setup WNS, SS / TT / FF                            +7.4 / +129.1 /   +9.2 / +119.7 /
                                                   +151.3 ps         +151.4 ps
Hold WNS, FF / TT / SS                             +11.0 / +17.4 /   +7.7 / +14.9 /
                                                   +32.9 ps          +29.4 ps
Hold buffers (make hold-buffers)                   4,986             2,896
Cells placed                                       133,816           131,352
================================================  ================  ================

The worst window of clock tree cell power comes from ``scripts/clock_power_window.py`` on each
run's per-instance power, and the 2.1 row at y = 235 um is gone. The worst IR node is still a leaf
clock buffer, now at 7.8 mV.
