r04: first routed and finished layout
=====================================

This run is ``make final`` in the project's own build of commit 299f976, with eight threads. It
took about four minutes from synthesis to the merged GDS: synthesis and floorplan about a minute,
placement 30 s, the clock stage 48 s, routing 100 s and finishing about 30 s.

The route of commit d16fc63 had stopped at global routing with 7 gcells over capacity: 3 at the
south mouth of the 10.8 um channel between the two path stacks, whose 1,042 signal pins could only
leave through its ends, and 4 on M2 inside the permutation region, where the lane network packed to
85% bin density on the M5 power-strap columns. Three changes followed. The stacks now stand one above
the other between the banks, pins east (review table, LC2). Every lane network cell keeps one free
site on each side, the ten strap columns inside the region carry half-density blockages, and the
region's density falls from 0.48 to 0.45. The routing stage repairs design rules (the scan_en tree
included, whose 105 SE pins had broken the slew limit at sign-off of an earlier trial), setup at SS
and hold at SS and FF on the global routes, then routes globally again before detailed routing.

===============================  ==========  ============  =================  ===============
Figure                           Clock       Global route  After repair and   Detailed route,
                                 stage       (estimate)    re-route           extracted
===============================  ==========  ============  =================  ===============
Setup WNS at SS, ps              +15.6       -25.9         -20.3              +17.2
Setup TNS at SS, ns              0           -0.65         -1.42              0
Hold WNS at SS, ps               +20.2       -3.7          +21.6              +7.8
Hold WNS at FF, ps               +6.3        -20.3         -17.9              +3.8
Gcells over capacity                         0             1
Router violations                                                             0
Wire length, um                              1,558,354     1,564,345          1,574,597
Cells (no fill or taps)          129,562                                      131,812
===============================  ==========  ============  =================  ===============

Detailed routing took the violations from 16,261 to 0 in six iterations. The kit has no antenna
rules, so the antenna count of 0 says little. One gcell edge in the lane network stays one track over
the router's reserve after the repair, with free tracks below it, so the stage lets detailed routing
start with up to eight such edges; that is a miss against the target of no global-routing overflow
in the lane network region. The finish stage placed 887,659 filler cells and merged a 250 MB GDS,
in which the two fakeram macros are empty cells because the platform ships no GDS for them.

The estimates at global routing read 20 to 40 ps worse than the extracted result. The whole
sign-off of this layout is run r05.
