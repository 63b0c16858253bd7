r07: frozen RTL, routed ECO and the first signed-off layout
===========================================================

This run is ``make final`` in the project's own build of commit 91235fc (RTL freeze), with eight
threads, followed by ``signoff run signoff/smu.toml -j 8 --record`` on its layout, in both modes and
at SS, TT and FF with extracted parasitics. The flow took about five minutes and sign-off 70 minutes. A second
build of the same commit with eight threads gave the same final DEF and netlist, byte for byte.
Sign-off ended::

    SIGNOFF PASS smu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is N/A because ``--record`` wrote the figures to ``runs/signoff.csv`` rather than
comparing them.

Three changes since run r06 made the difference. Two sites of padding on every lane network cell
cleared the gcells that had stayed a track over after the repairs in the middle of the lane network.
The placer then needs a density of 0.62. A routed ECO stage repairs hold and setup on the route's
extracted wires with every placed cell locked, and routes only the changed nets again. At the route
stage hold at FF read +1.7 ps on scan paths, and the ECO added 1,129 hold buffers for a 5 ps margin.
The outline is fixed at 190.08 x 304.56 um.

================================  ========  ============  ==========  ==========
Figure                            r04/r05   Route stage   After ECO   Sign-off
================================  ========  ============  ==========  ==========
Setup WNS at SS, ps               +29.0     +0.3          +8.2        +15.3
Hold WNS at FF, ps                +1.9      +1.7          +7.3        +7.1
Gcells over capacity, repaired    1                       0
Router violations                 0         0             0           0
Wire length, um                   1574597   1552090       1553702     1551888
Cells without fill and taps       131812                              131597
Static IR drop, worst rail        17.23%                              1.98%
Power, workload, mW               98.5                                101.6
================================  ========  ============  ==========  ==========

The first three columns of timing are the flow's own extraction, and the last is sign-off's. The
r04/r05 column gives sign-off's figures of run r05 where it ran them.

Slack by mode and corner, in ps (sign-off, extracted; TNS is 0 everywhere)::

    mode   corner  setup    hold
    func   SS      +15.3    +27.8
    func   TT      +200.0   +16.5
    func   FF      +269.9   +7.1
    shift  SS      +2382.6  +27.8
    shift  TT      +2577.0  +16.5
    shift  FF      +2684.0  +7.1

The worst setup path runs from the lane network to a context register
(``u_perm.u_lanes.ext_group[266]`` to ``u_perm.g_context[1].u_context.lanes[153]``), and the worst
hold path is a scan shift path inside the lane network at FF. Clock latency is 411 ps at SS, clock
skew 58 ps, the skew of the port registers 19 ps against 44 ps, and the worst clock-pin slew at TT
30.6 ps against 60 ps.

Other figures from the same run::

    PASS  drc          0 violations on 124 of the die's 620 windows (115,966 markers in 13 stock rules)
    PASS  lvs          0 shorts, 0 of 142,145 nets open, 0 n-wells without a tap
    PASS  ir           VDD 1.81% (12.6 mV), VSS 1.98% (13.9 mV) at 101.6 mW, against 3%
    PASS  crossings    3 of 3
    PASS  coverage     lines 99.6%, branches 99.2%
    PASS  mutants      29 of 30 and 20 of 20 caught

The project's own checks passed on the same layout: the four-state reset check on the RTL and the
routed netlist, the scan shift through all 16 chains (16,974 flops), the floorplan, pin order and
scan check on the final DEF, and the target check (SLVT 13.5% of cells, lane network peak density
63.1% in 5.4 um bins, no gcell over capacity in the lane network).

Some figures rest on estimates, as sign-off's notes say. The SRAM views are typical only, so paths
at the macros carry a 10% derate and their power and IR share come from fixed figures. The DRC deck
ran on a fifth of the die's windows. The netlist comparison with the RTL rests 33 of 52,748 compare
points (bits of ``u_nodeport.free_word_count``) on 20,000 random cycles instead of a proof, and the
equivalence of the routed netlist was proved with ``scan_en`` at 0.
