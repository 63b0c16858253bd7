r08: scan chains in clock tree order
====================================

This run is the flow of commit f6c5876 from the clock stage on, started from the placement of run
r07 (the stages before it are unchanged), with eight threads, followed by
``signoff run --only slack,electrical,clocks`` on its final layout. It decided how the chains are
ordered. The clocks check was stopped before it ended, once the clean build of run r10 had started.

Run r07 put 6,491 hold buffers into the block. We sorted them by the path each one serves, with
``make hold-buffers`` (``scripts/hold_buffers.tcl``), which follows each buffer's string to its
source and its sinks and, for a data pin, takes the worst hold path through the buffer. Shift links
took 4,772 of them: 4,216 on links between flops on different clock gate branches and 454 between
flops on different leaf buffers of one branch. No link inside one leaf needed a buffer. The arrival
difference between the two ends of such a link was small (7 ps median at FF), but the clock paths of
two branches part near the root, so the 5% derate on their unshared 200 ps or so, with the 8 ps of
uncertainty, has to be covered by the data path, and a QN wired straight to the next SI cannot cover
it. The chains were stitched by location after global placement, before the trees existed, so about
every other link crossed a branch.

The clock stage now stitches the chains again once the trees are built (``restitch_scan_chains`` in
``flow/smu/scan.tcl``). A depth-first walk of each tree from its clock port lists the scan flops
leaf by leaf, with the later branch first at every fork, and the core flops in that order are cut
into 15 chains of 1,127 or 1,128. Chain 15 keeps the 65 cfg_clk flops. The ports' buffers stay, and
``repair_design`` buffers the longer links at the chain ends. The swap, the first stitching and the
equivalence proof after global placement are unchanged.

Hold buffers of the ECO stage by class (``make hold-buffers``)::

    class                                   r07     r08
    shift, one leaf                           0       0
    shift, one branch, across leaves        454       2
    shift, across branches                4,216      15
    shift, from a scan_in port               54      27
    shift and functional on one buffer       48       0
    port inputs                           1,127   1,186
    functional, one clock                   360     453
    functional, across the clocks           144     146
    SRAM inputs                              87     102
    port outputs                              1       0
    total                                 6,491   1,931

The flow's own figures (extracted from the route stage on)::

    figure                          r07          r08
    clock stage, setup WNS at SS    +13.0 ps     +26.9 ps
    clock stage, hold buffers       3,153        1,174
    route, setup WNS at SS          +0.3 ps      +3.3 ps
    route, hold WNS at FF           +1.7 ps      +7.0 ps
    ECO, setup WNS at SS            +8.2 ps      +3.1 ps
    ECO, hold WNS at FF             +7.3 ps      +9.8 ps
    ECO, hold buffers added         1,129        188
    wire length after the ECO       1,553,702    1,564,976 um (+0.7%)
    lane network peak density       63.1%        63.8% (target check)
    gcells over capacity            0            0

Sign-off on the r08 layout read setup +23.5 ps at SS (r07: +15.3) and hold +9.8 ps at FF (r07: +7.1),
in both modes, and passed slack and electrical::

    PASS  electrical   13 of 13 items passed, 1240 s
    PASS  slack        36 of 36 items passed, 1241 s

The scan shift through all 16 chains of the routed netlist passed (16,974 flops), as did the
floorplan and scan check on the final DEF and the target check (SLVT 15.5%).

The 44 buffers left on shift paths are where the walk moves between branches (17) and on the links
from the scan_in ports, whose shift-mode input delay is 0 at the mean clock arrival. The port inputs
are now the largest class. The east and AXI inputs carry a minimum delay of 0 ps from the mean clock
arrival, while their registers at the east edge are clocked up to 50 ps after the mean at FF, so
each input needs about four buffers. These buffers are the block's hold budget at its boundary and
stay. Of the functional ones, 146 sit on paths between the two clocks, whose hold uncertainty is
38 ps (8 ps and the 30 ps of skew allowed between the clock pins).

The layout of this run had a fault that none of these checks looked for. Where repair had put a
buffer between a chain's last flop and both its logic and the scan_out buffer, the restitch moved
that shared buffer's input to the new last flop, so some logic read the wrong flop. Sign-off's
equivalence check found it in run r10, and commit 379ea06 stops the walk at the first shared
buffer. The corrected flow gave 1,906 hold buffers (45 on shift paths) and setup +17.7 ps, hold
+10.1 ps at FF at the ECO stage; run r11 has its sign-off figures.
