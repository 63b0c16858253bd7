r16: release 1.1
================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of the release
commit d74975c, in a folder beside the locked limits, with an empty build folder. The layout is
that of run r14 with the two fixes that runs r14 and r15 called for: the route stage spread the
cells around the one crowded gcell and left none over capacity, and the ECO stage repaired the scan
enable tree on the extracted wires::

    spread: round 1, 129 cells padded, 0 gcells over capacity

The final DEF was the same, byte for byte, as that of the trial build of commit 99a54ab. Sign-off with the release bars ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those that run r14 wrote to ``runs/signoff.csv``,
and every one lay within its tolerance. The not applicable checks have nothing to judge: no frozen
database, no antenna rules in the kit's LEF, no committed view under [[rebuilt]], no hardened block
inside and no [[fault]] entry.

The project's own checks, the views and their check then passed on the same layout, and make ended
with status 0::

    XCHECK PASS: control outputs known and at their reset values, 15 reads as expected
    BENCH PASS
    gates, test regs: pass (and workload, fill_drain, core_reset)
    SCAN PASS: 16 chains, 16974 flops
    floorplan check: pass (0 problems)
    SLVT share 14.6% of 128334 cells (at most 28%)
    lane network peak density 66.3% in 5.4 um bins at (84.13, 157.95) (at most 75%)
    targets check: pass (0 problems)
    pass timing ss hold: 517 ports, model minus block slack -9.47 ps (s_axi_bready hold fall) to +0.49 ps (upd_data[218] hold rise), limits -15/+2 ps
    check-views: PASS (23 checks)

Figures of the release against run r14, which recorded the figures:

=====================================  ===============  ===============
Figure                                 r14              r16
=====================================  ===============  ===============
Power at the workload, TT              78.6 mW          78.5 mW
Setup WNS at SS                        +13.5 ps         +17.2 ps
Hold WNS at FF                         +10.9 ps         +11.1 ps
Placed cells                           128,646          128,334
Cell area                              18,046 um^2      18,018 um^2
Wire length                            1,607,831 um     1,615,384 um
Static drop, VSS / VDD                 2.24/2.07%       2.25/2.07%
Hold buffers                           2,144            2,146
SLVT share                             14.8%            14.6%
Lane network peak density              66.9%            66.3%
Gcells over capacity, lane network     1                0
=====================================  ===============  ===============

The release notes give the before-and-after tables against release 1.0.
