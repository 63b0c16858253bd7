r24: whole sign-off of the FULL change, and the fixes of its slew and timing model
==================================================================================

``signoff run signoff/smu_eco1.toml --record -j 8`` on the change's layout of run r23 with the two
read-term buffers (25 spares, 45 changed nets), in the work tree after commit 524e882 with the bench
patch of that time. It wrote the change's figures to ``runs/signoff.csv`` and took 74 minutes.

Result
------

::

    PASS  bench        16 of 16 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  frozen       10 of 10 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1615 s
    FAIL  electrical   9 of 13 items passed, 1949 s
            fail slew/func/SS: 12 pins over; worst spare_hazard_nor0/B 0.5107 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst spare_hazard_nor0/B 0.3267 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1963 s
    SIGNOFF FAIL smu_eco1 (not signed off): 28 passed; failed: electrical

Every other check passed, among them the gate-level simulation, coverage, the rtl comparison, the
crossings, power (74.94 mW, goal 88.0) and IR drop (1.95%). The mutant run left the same survivor as
1.2, the S-box clock gate held open.

Slew
----

The 12 pins are on three nets that the change had stretched across the block, each driven by a
weak cell::

    u_result.res_data[256]/QN (SDFHx1)  to cluster hazard, 83 um    0.505 to 0.511 ns
    u_bridge cfg_edge_next (NOR2x1)     to cluster hazard, 120 um   0.351 to 0.358 ns
    spare_hazard_flop1/QN (SDFHx1)      to cluster d9, 125 um       0.349 ns

The first net also carries the output path of ``res_data[256]``, so its own repair buffer and
port path took the slow edge too. Each wire now passes spare BUFx2 cells of clusters on its way:
``f5`` (5 um from the register) and ``e5`` for status bit 0, ``fill4`` and ``d7`` for
``cfg_edge_next``, and ``hazard`` for ``full_pending``. The short stub from the register to the
first buffer keeps the load of the port path near that of 1.2.

Timing model
------------

On the layout with the repeaters the view check failed once more, on the read address hold at SS::

    FAIL timing ss hold: 517 ports, model minus block slack -9.39 ps (s_axi_bready hold fall) to
    +2.64 ps (s_axi_araddr[4] hold fall), limits -15/+2 ps

The block read that hold 3.3 ps worse than in 1.2 (-268.1 against -264.8 ps), so the new read term
through two buffers was still the shortest path from that address bit, while the model's figure
moved 7.8 ps the other way. The term now passes the two buffers of cluster ``d9`` as well. The
view check then passed all 26 checks, the largest model minus block hold being +0.32 ps
(``upd_data[139]``, SS), and the LEF and pin lists equalled those of 1.2.

Final layout
------------

32 spares, 56 changed nets, routed with no violation of the router. On it,
``signoff run --only equiv,frozen,electrical,slack,goals``::

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       10 of 10 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 962 s
    PASS  slack        36 of 36 items passed, 964 s

with setup +27.3 ps at SS and hold +10.4 ps at FF. The goals check ran too, and failed only on the
figures that the partial run did not measure. Its figures of the change were cells added,
removed, moved and resized 0, nets rerouted 56. The own checks of the change's layout passed again.

DRC windows
-----------

Sign-off's deck ran on 124 of the die's 620 windows. Reading the window GDS files of this run
against the routes of the 45 changed nets of its layout showed route points of 6 nets inside
checked windows (``_00257_``, ``net1751``, ``net7761``, ``spare_hazard_flop1_QN``,
``spare_hazard_low`` and ``u_bridge._007_``), 137 of their 2,038 route points. Most of the changed
wiring lies outside the checked windows. The router's own check of the changed nets found no
violation in each route.

Not run on the final layout: the layout and deck checks, power and IR drop. They run in the
release run, r25.
