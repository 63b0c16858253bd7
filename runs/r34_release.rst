r34: the release run of 2.1
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of the release commit 762f015,
with ``build/`` a link to an empty folder. The flow rebuilt the layout from the committed files, and
its final DEF is the same as run r33's byte for byte. Sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run to run r33's figures in ``runs/signoff.csv``. The own checks (the
four-state checks on the RTL and the routed netlist, the random starts, the clock gate check, the
scan shift through 16 chains and 17,282 flops, the floorplan and scan check and the target check)
passed, the views were written and their check passed, and ``make`` exited 0.

CI ran twice beside this run. On a clean clone of 762f015, ``.ci/run`` passed in 21.3 minutes, over
the 20 minutes that CI aims at, with its steps one after another. ``make ci`` then ran its three
independent strands side by side (commit b9fc430) and passed in 11.0 minutes on a clean clone.
