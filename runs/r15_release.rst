r15: first release run of 1.1, failed on scan enable slew
=========================================================

This run was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit
6c2d4e7, with an empty build folder. That commit set ``VERSION`` to 1.1 directly after the route fix
of commit 19e2a13. It was not kept: after the fix below, the release commit d74975c sets the version
after the fix instead. The route stage left no gcell over capacity after one round of spreading::

    spread: round 1, 129 cells padded, 0 gcells over capacity

and the final DEF was the same, byte for byte, as that of the trial build of commit 19e2a13.
Sign-off's electrical check then failed::

    FAIL  electrical   11 of 13 items passed, 2220 s
        fail slew/func/SS: 19 pins over; worst u_perm.u_lanes.ext_group[589]$_DFF_P_/SE 0.3392 ns
        (at most 0.32), u_perm.u_lanes.ext_group[341]$_DFF_P_/SE 0.3391 ns (at most 0.32)
        fail slew/shift/SS: 19 pins over; the same pins

The run was stopped there, after 38 minutes of sign-off, so the checks that had not ended (IR, the
constraint and clock checks, routing, goals and record) and the project's own checks did not run.
Of those that did, every other check passed: lock, design, size, structure, bench, coverage,
placement, equivalence, crossings, rtl, LVS, gate-level simulation, mutants (29 of 30 and 20 of
20), DRC, power (78.5 mW), grid, parasitics, slack (setup +18.0 ps at SS, hold +11.1 ps at FF),
corners and macros.

Cause and fix
-------------

The failing pins are the scan enable inputs of lane network and context registers around the gcell
that the route stage spread. The route stage repairs the scan enable tree on the first global
route with the case analysis on ``scan_en`` lifted, since the constraints hold it constant and a
constant net has no slew. The spreading comes after that repair and lengthened some of the tree's
last nets, and no later repair saw them. The flow's own reports hold ``scan_en`` constant too, so
they showed nothing.

Commit 99a54ab repairs the scan enable tree in the ECO stage, on the extracted wires, with the case
analysis lifted. A timing run of the trial build's ECO database with the case analysis lifted
showed the same pins before the fix (up to 340.3 ps at SS against 320 ps) and none over after it.
The repair found 161 nets over its 20% margin and inserted 128 buffers, and the ECO kept +9.0 ps of
setup and +11.1 ps of hold at FF on the flow's extraction. The release run with the fix is r16.
