r23: the FULL interrupt on the 1.2 spares
=========================================

The first build of the release 1.3 change, in the work tree after commit 09f3597, on the final 1.2
database of run r22 (the same flow, rebuilt byte for byte at eight threads). ``make eco-final`` ran
the rewiring script, the route of the changed nets and the finishing stage in about a minute.
Sign-off ran with ``--only equiv`` on the rewired netlist before routing, and with
``--only equiv,structure,frozen,slack,goals`` on the routed change. The own checks of the change's
layout and ``make eco-views`` ran on the same layout. The change's bench patch was not yet written,
so no bench, coverage or mutant check ran here.

Rewiring and route
------------------

::

    eco: 23 spare cells used, 43 nets changed
    eco: 43 changed nets
    eco: 140625 nets held
    eco: router violations 0, on changed nets 0
    splice_def: 43 nets of build/smu_eco1/route/scratch.def spliced into build/smu_eco1/routed.def
    [INFO DPL-0001] Placed 0 filler instances.

The router took 21 s. Every site was already filled, so the release's own finishing stage added no
filler.

Checks
------

Sign-off's equivalence check passed on the rewired netlist before routing (92 s) and on the routed
change (177 s), against the synthesized patched RTL, so the four spare flops, two of them after a
functional flop on their chains and two after a used spare, were all decided. The routed change::

    PASS  structure    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  frozen       10 of 10 items passed, 260 s
    PASS  slack        36 of 36 items passed, 1001 s

The goals check ran too, and failed only on figures that the partial run did not measure. Its
figures of the change were cells added, removed, moved and resized 0, nets rerouted 43.

=================================  ============  ==================
Figure                             1.2 (r22)     1.3 first (r23)
=================================  ============  ==================
Setup WNS at SS / TT / FF, func    +27.3/+112.1  +27.3/+112.1
                                   /+131.1 ps    /+131.1 ps
Hold WNS at FF / TT / SS           +8.9/+13.7    +10.5/+15.9
                                   /+26.2 ps     /+26.2 ps
Nets rerouted                      -             43
=================================  ============  ==================

The own checks of the change's layout passed: the four-state check on its netlist, the scan shift
through all 16 chains (17,246 flops), the floorplan and scan check, and the target check with the
used spares held to ``eco/spares_used.txt``. The target check failed, as it should, with the lines of
``spare_d9_ao0`` left out of the list (``spare gate: spare_d9_ao0: A1 is on net32687, not
spare_d9_low``) and with one listed net of ``spare_regs_nor0`` changed (``used spare:
spare_regs_nor0: A is on net1737, the list gives spare_regs_low``).

View check
----------

``make eco-views`` failed one of 26 checks::

    FAIL timing ss hold: 517 ports, model minus block slack -9.39 ps (s_axi_bready hold fall) to
    +3.92 ps (s_axi_araddr[2] hold rise), limits -15/+2 ps

The hold of ``s_axi_araddr[2]`` at SS read -318.9 ps in the block against -297.4 ps in 1.2: the
shortest path from the read address had become 21 ps faster. The new read term entered the D logic
of ``r_data[2]`` after the two hold buffers that the 1.2 hold repair had put there, so it passed
them by. Sign-off's hold check still passed, but the timing model, written from the same layout,
then took the address hold up to 3.9 ps easier than the block.

The term now runs through the two BUFx2 of cluster ``regs`` before the AOI22. That adds two spares
and two nets (25 spares, 45 changed nets). On the new layout the router again reported no
violation, the view check passed all 26 checks with the model within +1.31 ps of the block at SS
(``s_axi_araddr[9]``) and +1.45 ps at FF, and the LEF and pin lists equalled those of 1.2. The LEF
did so only up to the order of its pins: a database read from a DEF writes the supply pins first.
``scripts/same_lef.py`` compares the two with the pins in name order, and it failed on a copy with
one supply strap moved by 0.01 um and on one with a pin renamed.

Not run here: the bench, coverage, mutants and gate-level simulation of the change, the layout and
deck checks, power and IR drop. The whole sign-off of the final layout is run r24.
