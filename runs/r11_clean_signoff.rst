r11: sign-off of a clean build, scan chains in clock tree order
===============================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 379ea06
with an empty build folder. The flow took about 8 minutes and gave the same final DEF as the
corrected trial of run r10, byte for byte. Sign-off took 83 minutes and ended::

    SIGNOFF PASS smu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no ``../shared/lock`` beside that checkout, and the record check was not
applicable because ``--record`` wrote the figures to ``runs/signoff.csv``. The project's own checks
and the view check then passed on the same layout::

    XCHECK PASS: control outputs known and at their reset values, 15 reads as expected
    BENCH PASS (12 random-start runs)
    gates, test regs: pass (and workload, fill_drain, core_reset)
    SCAN PASS: 16 chains, 16974 flops
    floorplan check: pass (0 problems)
    targets check: pass (0 problems)
    check-views: PASS (23 checks)

The change since run r07 is the scan chain order (runs r08 and r10): the chains are linked again
after the clock trees are built, in the order of the trees. Before and after, from sign-off and
``make hold-buffers``:

===============================  ============  ============
Figure                           r07           r11
===============================  ============  ============
Setup WNS at SS, func and shift  +15.3 ps      +21.8 ps
Hold WNS at FF, func and shift   +7.1 ps       +10.9 ps
Hold WNS at TT / SS              +16.5/+27.8   +16.7/+29.8
Placed cells                     131,597       127,203
Cell area                        18,358 um^2   18,089 um^2
Wire length                      1,551,888 um  1,562,804 um
Power at the workload, TT        101.6 mW      102.0 mW
Static drop, VSS / VDD           1.98/1.81%    1.96/1.82%
Clock skew at SS                 58 ps         53.4 ps
Clock-pin slew at TT             30.6 ps       29.2 ps
===============================  ============  ============

Hold buffers by class::

    class                                   r07     r11
    shift, one leaf                           0       0
    shift, one branch, across leaves        454       2
    shift, across branches                4,216      15
    shift, from a scan_in port               54      28
    shift and functional on one buffer       48       0
    port inputs                           1,127   1,165
    functional, one clock                   360     418
    functional, across the clocks           144     153
    SRAM inputs                              87     125
    port outputs                              1       0
    total                                 6,491   1,906

Shift links now take 45 buffers: 17 where the walk of a tree moves from one branch to the next, and
28 on the links from the scan_in ports, whose shift-mode input delay is 0 ps at the mean arrival.
With 4,585 fewer buffers the cell area fell by 1.5%, while the wire grew by 0.7% and the power at
the workload by 0.4 mW; we have not broken the power down further.

The worst setup path at SS runs from the lane network's external layer into a context lane::

    Startpoint: u_perm.u_lanes.ext_group[636]$_DFF_P_
    Endpoint: u_perm.g_context[0].u_context.lanes[461]$_DFF_P_
        0.4488 ^ u_perm.u_lanes.ext_group[636]$_DFF_P_/CLK
        1.2099   data arrival time (four full adders, the reduction and the lane select)
        1.2641 ^ u_perm.g_context[0].u_context.lanes[461]$_DFF_P_/CLK (889 ps later)
        0.0218   slack (MET)

The capture clock comes 73 ps before the launch clock. The path is one stage of the partial-round
loop (S-box, lane network, context and back), whose stages share one budget, and the tree builder
spends skew on data paths wherever no bound stops it. Moving that skew helps one stage only at the
cost of the next, so the path stands. A deeper margin needs a
further pipeline stage in the loop, which the partial round's 2 spare cycles would allow but the
frozen RTL does not. The worst hold paths at FF (+10.9 ps) run from the AXI inputs into the register
block (``s_axi_awaddr[8]`` to ``u_regs.aw_word[6]``), where the port's minimum delay of 0 ps meets
the register block's gated clock, and the hold buffers there leave the margin that the ECO aims at.

Other figures from the same run::

    PASS  drc          0 violations on 124 of the die's 620 windows (111,472 markers in 13 stock rules)
    PASS  lvs          0 shorts, 0 of 137,772 nets open, 0 n-wells without a tap
    PASS  ir           VDD 1.82% (12.7 mV), VSS 1.96% (13.7 mV) at 102.0 mW, against 3%
    PASS  equiv        6 of 6 items passed
    PASS  rtl          16,946 of 16,978 registers proved, 32 of 52,748 points on 20,000 random cycles
    PASS  crossings    3 of 3 items passed
    PASS  clocks       port registers within 24.2 ps of the mean (at most 44.45 ps)
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  goals        die_area_um2 60046 (at most 60050)

Some figures rest on estimates, as sign-off's notes say: the SRAM views are typical only, so paths
at the macros carry a 10% derate and their power and IR share come from fixed figures, and the DRC
deck ran on a fifth of the die's windows.
