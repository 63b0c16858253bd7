r25: release 1.3
================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of the release commit f09c491,
with ``build`` a link to an empty folder. Make rebuilt 1.2 from synthesis to GDS, then the change
(the patched sources, their synthesis, the rewiring, the route of the changed nets and the
finishing stage), and started both sign-offs side by side.

Rebuild
-------

The 1.2 final DEF came out byte for byte equal to that of run r22, and the change's final DEF byte
for byte equal to the one that the work tree's checks of run r24 had passed::

    4de24df9dd9c0552410721e2a3ca2115  build/smu/final/smu.def       (r22: the same)
    b1c06b8f0b1abd549482c81bb3f8a2e6  build/smu_eco1/final/smu.def  (r24 work tree: the same)
    eco: 32 spare cells used, 56 nets changed
    eco: router violations 0, on changed nets 0
    [INFO DPL-0001] Placed 0 filler instances.

The change's sign-off
---------------------

::

    PASS  frozen       10 of 10 items passed, 844 s
    PASS  equiv        6 of 6 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 2373 s
    PASS  electrical   13 of 13 items passed, 2568 s
    PASS  routing      5 of 5 items passed, 5988 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals were cells added, removed, moved and resized 0, nets rerouted 56 (at most 56) and power
74.94 mW (at most 88.0). Setup +27.3 ps at SS, hold +10.4 ps at FF, IR drop 1.95% on VSS and 1.43%
on VDD, 0 DRC violations in the 124 windows the deck ran on, 0 shorts and 0 of 140,679 nets open,
coverage 99.6% of lines and 99.2% of branches, mutants 29 of 30 and 20 of 20 (the S-box gate's
survivor of 1.2). The record check held the run to the figures of run r24.

The deck's 124 windows held route points of 8 of the 56 changed nets (155 of their 2,559 route
points), read from the window GDS files against the final DEF. The router reported no violation on
the changed nets.

The 1.2 sign-off
----------------

The machine's memory ran out while the two sign-offs ran side by side, about 75 minutes in, and
the kernel stopped the 1.2 sign-off (``Out of memory: Killed process ... (python3)``, 14.8 GB
resident). The change's sign-off carried on to its end. The 1.2 configuration was then run again
alone on the same build, ``signoff run signoff/smu.toml -j 6 --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  slack        36 of 36 items passed, 2439 s
    PASS  routing      5 of 5 items passed, 5244 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views
--------------------

After the sign-offs, make ran the own checks and the views of both layouts, and every one passed::

    1.2:    XCHECK PASS (RTL, from X and four random starts; routed netlist)
            BENCH PASS, 12 runs from random starts; clock gate check: pass in all four tests
            SCAN PASS: 16 chains, 17246 flops
            floorplan check: pass (0 problems)
            targets check: pass (0 problems)
            check-views: PASS (26 checks)
    change: XCHECK PASS (routed netlist)
            SCAN PASS: 16 chains, 17246 flops
            floorplan check: pass (0 problems)
            targets check: pass (0 problems), the 32 used spares held to eco/spares_used.txt
            check-views: PASS (26 checks)
            same_lef: pass, 1023 and 1023 pins; pins.txt and east_pins.txt equal to 1.2's

``make`` itself ended with status 1, because the stopped 1.2 sign-off counted as a failure.

Not run: nothing of the release bars was left out. The DRC deck covers only its windows, as above.
