r29: release 2.0
================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of the release commit b11e67e,
beside the locked limits, with an empty build folder. Synthesis and the flow to the merged GDS took
4 minutes, sign-off 96, and the own checks, the views and the view check 8. The final DEF and the LEF
are the same byte for byte as those of the record run r28. Sign-off ended::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=78.014 period_ns=0.833 setup_slack_ns=0.00932 hold_slack_ns=0.009132 ...
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run to the figures of r28, and the goals held the periods to 0.833 and
1.666 ns, the reset bound to 0.833 ns and the power to 88.0 mW. ``make`` then ran the own checks and
the view check on the same layout and exited 0::

    XCHECK PASS: control outputs known and at their reset values, 15 reads as expected
    SCAN PASS: 16 chains, 17270 flops
    floorplan check: pass (0 problems)
    targets check: pass (0 problems)
    check-views: PASS (26 checks)

The target check gave an SLVT share of 15.1%, a lane network peak of 74.5% with no gcell over
capacity, and 1,387 spares in 73 clusters with the farthest register 22.8 um from a cluster. Every
figure of the release is that of r28 (run record r28 and the release notes), since the layout is the
same.

``.ci/run`` passed on a clean clone of commit 5babc1d (the release commit with two commits of
documents) in 15.7 minutes, beside this run.
