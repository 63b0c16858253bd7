r33: the record sign-off of release 2.1
=======================================

The whole sign-off of the 2.1 layout, built in ``build/smu`` from commit 770a62e at eight threads
(the same final DEF as the trial layout that closed the spare search, built at four), with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``. Sign-off took 123 minutes and ended::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals hold power at 70.0 mW, the two periods of the 1.2 GHz grade and the reset bound. The
record replaced the figures of run r28 in ``runs/signoff.csv``.

Figures
-------

============================================  ===============  ===============
Figure                                        2.0 (r28)        2.1 (r33)
============================================  ===============  ===============
Setup WNS at SS / TT / FF, func               +9.3/+154.6/     +7.4/+129.1/
                                              +187.7 ps        +151.3 ps
Hold WNS at FF / TT / SS, func                +9.1/+15.5/      +11.0/+17.4/
                                              +31.7 ps         +32.9 ps
Setup at SS / hold at FF, shift               +2.39 ns/+9.3    +2.47 ns/+11.1
                                              ps               ps
Power at the workload, TT                     78.01 mW         63.26 mW
Clock power                                   13.50 mW         10.39 mW
Static drop, VSS / VDD                        2.16/1.68%       2.79/2.67%
Placed cells / cell area                      129,976 /        133,816 /
                                              18,281 um^2      18,703 um^2
Synthesized cells                             111,876          111,725
Wire length                                   1,558,572 um     1,638,117 um
Clock latency at SS / skew / slew at TT       469.6/55.7/      462.6/97.8/
                                              35.2 ps          32.6 ps
Port register spread                          20.5 ps          37.6 ps
Hold buffers                                  2,797            4,986
Mutants, all / control                        29 of 30,        29 of 30,
                                              20 of 20         20 of 20
Coverage, lines / branches                    99.6/99.2%       99.6/98.5%
============================================  ===============  ===============

Power fell by 14.76 mW, all of it in the instances (48.0 to 33.3 mW), against the 70.0 mW goal.
``scripts/power_breakdown.py`` on this run's power check puts 8.9 mW in the registers (20.9 in 2.0)
and 10.2 mW in the clock tree (13.4). The registers without a gate are down to 3,343: 324 on a rare
condition (``drain_out``, ``forward_node``, the batch unit's compression and cycle counters), 730
that load in every cycle by design and 2,289 in the lane network that load often.

The hold buffers rose by 2,189, nearly all on functional paths in one clock (3,176 against 840;
``make hold-buffers``: 1,072 at input ports, 541 at SRAM inputs, 122 between the clocks, 58 on
shift paths, 17 at output ports). The registers behind the new gates take their clock through a
gate and the buffers below it, and the skew over all ``core_clk`` registers rose from 55.7 to 97.8
ps, so more short paths between a gated and an ungated register needed delay. The buffers draw 0.04
mW.

The static drop rose although the power fell, because the worst node moved. It lies at a row of
clock buffers at y = 234.6 to 235.2 um and x = 121 to 136 um, where the tree builder put about
twenty leaf buffers of S-box unit 0's gated tree and of ``core_clk`` side by side; the clock buffers
within 15 um of the node draw 0.69 mW, against 0.38 mW there in 2.0. It holds 0.21 points under the
limit.

The comparison of the netlist with the RTL rested 27 of 52,780 compare points on random cycles, all
in the node port's free counts (42 in 2.0). The only surviving sampled mutant is the S-box clock gate
held open, as in every release. Branch coverage fell by 0.7 points with the new hold conditions, and
the DRC deck ran on 124 of the die's 620 windows.

Own checks and views
--------------------

``make signoff`` then ran the own checks, the views and the view check on the same layout, and
exited 0. The clock gate check passed its four runs, the scan shift passed through 16 chains and
17,282 flops, the floorplan and scan check passed, and the target check gave::

    SLVT share 16.7% of 133816 cells (at most 28%)
    lane network peak density 68.0% in 5.4 um bins at (92.23, 160.38) (at most 75%)
    global-route overflow: 0 of 0 gcell markers in the lane network (76.3, 74.1) - (166.5, 206.4) (at most 0)
    spare reach: 22.7 um from u_nodeport.drain_record[229]$_DFFE_PP_ to the centre of cluster a4 (at most 25 um)

The timing models read at most 0.44 ps more and 12.74 ps less slack than the block (2.0: 0.35 and
13.40). The LEF equals 2.0's line for line once its pins are in name order (1,023 pins), and
``pins.txt`` and ``east_pins.txt`` equal 2.0's byte for byte. That comparison ran by hand, with the
LEF comparison script of commit def0555, against 2.0's views built from commit 1f74e78, whose
sources are those of b11e67e.
