r06: power grid and reset synchronizer
======================================

This run is ``make final`` in the project's own build of the RTL of commit c64b3e3 (one output flop
in the core reset synchronizer) with the power grid of commit ab5075b, before the routed ECO stage
and the wider lane padding of commit 91235fc existed. ``signoff run --only ir,grid,drc,lvs,routing``
then read its routed layout in 30 minutes with eight threads.

Run r05 had read a static drop of 17.23% on VDD and 16.86% on VSS, against 3%, with an average drop
of 79 mV. Even the best-fed cells were 65 mV down, so the resistance sat in the shared path above
the cells rather than near a few feeds. With bumps 43.2 um apart feeding M8 and M9 straps that
were also 43.2 um apart, the spread of about 8 mA from each bump over those two layers alone cost
40 to 50 mV. The SRAMs added 15 to 20 mV of their own, each drawing 3 to 4 mW through three M5 straps
and an M6 path of up to 10 um to the nearest M7 strap.

We rebuilt the grid on the layout of run r05 in OpenROAD and solved VDD for each candidate, with the
kit's layer resistances, the SRAMs at their fixed power, a uniform switching activity (62 to 66 mW
in all, against the workload's 98.5 mW) and 16 um bump pads whose feed points lie on the straps
under them. These figures are for comparison only.

=========================================  ==========  ==========
Grid                                       Worst drop  SRAM worst
=========================================  ==========  ==========
r05 grid                                   19.5%       136 mV
M8, M9 every 10.8 um                       2.7%        19.2 mV
and M7 every 10.8 um                       2.0%        13.4 mV
and SRAM M5 straps every 2.7 um            2.0%        12.1 mV
and M8, M9 every 5.4 um (chosen)           1.5%        5.9 mV
chosen, but M7 every 21.6 um               1.7%        10.5 mV
chosen, and core M5 every 5.4 um           1.2%        5.9 mV
=========================================  ==========  ==========

We kept the core's M5 and M6 straps, since the lane network's horizontal routing was already the
block's tightest, and took the grid with M8 and M9 every 5.4 um. On this layout sign-off reads::

    ir    drop/VDD 1.93% (13.5 mV) and drop/VSS 1.81% (12.7 mV) at 100 mW, against 3%
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed

The worst VDD drop is at the east edge around y = 100 um, outside the permutation region, and the
SRAMs now read 5.5 to 6.1 mV. ``--only crossings,structure`` on the same layout passed both.

The routed timing in the flow's extraction was setup +11.7 ps and hold -8.1 ps at FF, on scan paths
into the walker and the node port, which the ECO stage of run r07 mends. Global routing still left 2
gcells of the lane network over capacity, and 4 after the repairs.
