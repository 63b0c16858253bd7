r28: the record sign-off at 833 ps
===================================

The whole sign-off of the layout of run r27, rebuilt in ``build/smu`` from commit 91cd2a5 at eight
threads (its flow inputs differ from those of r27 only by the hook of a report, and the final DEF is
the same as r27's byte for byte), with ``signoff run signoff/smu.toml -j 8
--record``. It took 83 minutes and ended::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the two period goals of the 1.2 GHz grade and the reset bound
(``period_core_clk_ns`` 0.833, ``period_cfg_clk_ns`` 1.666, ``max_delays_ns`` 0.833), and the power
goal of 88.0 mW. The record replaced the figures of run r18 in ``runs/signoff.csv``, and the rows of
the 1.3 change's configuration, which left main, were taken out of the file.

A first try of this run was stopped after 12 minutes: the own checks, started beside it with
``THREADS=4``, rebuilt the layout under it, because every stage's input sum holds the thread count.
The rebuilt layout turned out the same byte for byte, but the run was started again on a layout that
nothing touched, and the own checks were then run with ``THREADS=8``.

Figures
-------

============================================  ===============  ===============
Figure                                        1.3 (r25)        2.0 (r28)
============================================  ===============  ===============
core_clk / cfg_clk                            889 / 1778 ps    833 / 1666 ps
Setup WNS at SS / TT / FF, func               +27.3/+112.1/    +9.3/+154.6/
                                              +131.1 ps        +187.7 ps
Hold WNS at FF / TT / SS, func                +10.4/+15.9/     +9.1/+15.5/
                                              +26.2 ps         +31.7 ps
Setup at SS / hold at FF, shift               +2.33 ns/+9.1    +2.39 ns/+9.3
                                              ps               ps
Power at the workload, TT                     74.94 mW         78.01 mW
Clock tree power                              12.23 mW         13.50 mW
Static drop, VSS / VDD                        1.95/1.43%       2.16/1.68%
Placed cells / cell area                      130,905 /        129,976 /
                                              18,289 um^2      18,281 um^2
Synthesized cells                             110,588          111,876
Wire length                                   1,599,186 um     1,558,572 um
Clock latency at SS / skew / slew at TT       456.7/70.3/      469.6/55.7/
                                              34.4 ps          35.2 ps
Port register spread                          27.6 ps          20.5 ps
Hold buffers                                  3,287            2,797
Mutants, all / control                        29 of 30,        29 of 30,
                                              20 of 20         20 of 20
Coverage, lines / branches                    99.6/99.2%       99.6/99.2%
============================================  ===============  ===============

Power rose by 3.1 mW, less than the period's 6.7%, because the macros draw the same 31.2 mW per
workload (their views are typical only, so power and drop are estimates). The comparison of the
netlist with the RTL rested 42 of 52,768 compare points on random cycles (1.3: 33), all of them in
the node port's free-word counts. The only surviving mutant is the S-box clock gate held open, as
in every release, which the clock gate check catches. The DRC deck ran on 124 of the die's 620
windows.

The own checks passed on the same layout (the four-state check on the RTL and the routed netlist,
the random starts, the clock gate check, the scan shift through all 16 chains and 17,270 flops, the
floorplan and scan check, and the target check: SLVT 15.1% of the cells, lane network peak 74.5%
with no gcell over capacity, 1,387 spares in 73 clusters, farthest register 22.8 um from a cluster).
The views and their check passed (26 checks). The LEF has the same 1,023 pins as that of 1.2 and
1.3 within the LEF check's tolerance, and the two pin lists are equal byte for byte. That comparison
ran by hand, with the LEF comparison script of commit def0555, against the views of run r25.
