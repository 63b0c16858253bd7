r22: release 1.2
================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of the release commit b4d4fdb,
beside the locked limits, with an empty build folder. Synthesis and the flow to the merged GDS took
6 minutes and sign-off 91, and sign-off ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run to the figures of run r18. The final DEF and netlist are the same
byte for byte as those of the last trial of run r21, on which ``signoff run --only equiv,rtl`` and
``make check-views`` had passed.

``make`` then ran the project's own checks and the view check on the same layout, and exited 0
(105 minutes in all)::

    XCHECK PASS: control outputs known and at their reset values, 15 reads as expected
    SCAN PASS: 16 chains, 17246 flops
    floorplan check: pass (0 problems)
    targets check: pass (0 problems)
    pass timing ss scan outputs of spare flops: 2 ports (scan_out[14], scan_out[15]), slacks not compared
    pass spare inventory: 1292 lines of spare_cells.txt against 1292 spares in the DEF
    check-views: PASS (26 checks)

The four-state reset check ran on the RTL and the routed netlist, the random-start runs and the
clock gate check passed, and the target check gave 68 clusters, 1,292 spares (205.2 um^2, 1.12% of
the cell area), a reach of 22.5 um, an SLVT share of 16.0% and a lane network peak of 72.4% with no
gcell over capacity. ``.ci/run`` passed on a clean clone of b4d4fdb in 15.7 minutes.

Figures
-------

============================================  ===============  ===============
Figure                                        1.1 (r16)        1.2 (r22)
============================================  ===============  ===============
Setup WNS at SS / TT / FF, func               +17.2/+133.2/    +27.3/+112.1/
                                              +160.3 ps        +131.1 ps
Hold WNS at FF / TT / SS                      +11.1/+17.1/     +8.9/+13.7/
                                              +33.4 ps         +26.2 ps
Power at the workload, TT                     78.5 mW          74.9 mW
Static drop, VSS / VDD                        2.25/2.07%       1.95/1.43%
Placed cells / cell area                      128,334 /        130,905 /
                                              18,018 um^2      18,289 um^2
Clock latency at SS / skew / slew at TT       427.3/60.3/      456.5/70.3/
                                              35.0 ps          34.4 ps
Hold buffers                                  2,146            3,287
SLVT share / lane network peak                14.6/66.3%       16.0/72.4%
Spares / reach                                none             1,292 in 68
                                                               clusters /
                                                               22.5 um
Scan chains, core / cfg                       1,127-1,128/65   1,145-1,146/69
============================================  ===============  ===============

The worst setup path at SS is the lane sum of the partial round inside the lane network
(``u_perm.u_lanes.rest_pair[62]`` into ``rest_sum[32]``). ``drain_ready`` keeps +42.5 ps. The
spares draw 26.0 uW, all of it on the 68 clock gates' clock pins, and leak 0.18 uW. The comparison
of the netlist with the RTL rested 33 of 52,756 compare points on random cycles, as in 1.1. The
mutant runs caught 29 of 30 and 20 of 20, with the same S-box gate survivor as before.
