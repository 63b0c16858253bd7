r12: release 1.0
================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of the release
commit a6dc53b, in a folder beside the locked limits, with an empty build folder. The flow gave the
same final DEF as run r11, byte for byte, and sign-off with the release bars ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check left out. The record check
compared the run's figures with those that run r11 wrote to ``runs/signoff.csv``, and every one was
the same (setup +21.8 ps at SS, hold +10.9 ps at FF, 102.0 mW, 18,089 um^2 of cells). The not
applicable checks have nothing to judge: no frozen database, no antenna rules in the kit's LEF, no
committed view under [[rebuilt]], no hardened block inside and no [[fault]] entry.

The project's own checks, the views and their check then passed on the same layout, and make
ended with status 0 after 83 minutes in all::

    XCHECK PASS: control outputs known and at their reset values, 15 reads as expected
    BENCH PASS (12 random-start runs)
    gates, test regs: pass (and workload, fill_drain, core_reset)
    SCAN PASS: 16 chains, 16974 flops
    floorplan check: pass (0 problems)
    SLVT share 16.2% of 127203 cells (at most 28%)
    lane network peak density 64.8% in 5.4 um bins at (103.03, 166.05) (at most 75%)
    targets check: pass (0 problems)
    pass timing ss hold: 517 ports, model minus block slack -9.40 ps (s_axi_bready hold fall) to +0.45 ps
    pass scan against shift simulation: 16 chains against chain_order.txt and the simulation log
    check-views: PASS (23 checks)

The views directory holds every view that the integration notes list, ``scan_chains.txt`` among
them.

Every figure of run r11 stands for the release (see that record for the before-and-after table, the
hold buffers by class and the worst paths).
