r18: spare cells, first layout, failed equivalence and recorded figures
=======================================================================

Release 1.2 adds spare cells for metal-only changes to the layout of 1.1 (specification, section
Spare cells). This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit 6e6afc5, beside the locked limits, with the synthesis and floorplan databases of an earlier
build of the same files copied in, since their inputs had not changed. The flow took 5 minutes and
sign-off 93 minutes, and sign-off ended::

    ERROR equiv        5 of 6 items passed, 356 s
            error registers: 43 of 17029 registers' next states are undecided: spare_a3_flop3,
            spare_a7_flop3, spare_b3_flop3, spare_b4_flop3, spare_b5_flop3 and 38 more
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smu (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The same layout had been built from the work tree before, in a trial build of the same files, and
its final DEF and netlist were the same byte for byte. The project's own checks and the view check
passed, except for four items of the view check::

    FAIL timing ss clock-to-output late: 462 ports, model minus block slack -1.66 ps (res_data[82]
         late fall) to +0.26 ps (scan_out[0] late fall), limits -15/+2 ps: scan_out[15] late rise is
         timed in the model only; scan_out[15] late fall is timed in the model only

and the same for the early arcs and at FF.

Both failures come from the scan links of the spare flops, and both are fixed in run r21.

* Every undecided flop is the last of its cluster in the shift order, and every one of them feeds
  the next scan input through buffers or an inverter pair that repair inserted, while the 25 last
  flops that feed a scan input directly were decided. In the order of the clock trees a cluster's four flops formed a group of their
  own, sorted among the other groups of the same tree net by mean arrival, so its last flop fed a
  functional flop up to 70 um away (``spare_a3_flop3`` to ``u_perm.u_lanes.ext_group[384]``). Repair rebuffered the
  long links and padded the ones with narrow hold.
* The cfg chain ended on ``spare_regs_flop3``. The view check's timer, which reads the netlist, found
  no path from any spare flop, so ``scan_out[15]`` was timed only in the model.

Spares
------

The first placement run stopped at the flow's constraint check::

    [ERROR STA-9764] check_setup: 346 unconstrained endpoint(s), first scan_out[0].

With the spare clock gate's enable tied low and ``scan_en`` held low, the timer propagates the
constant through the gate, so the spare flops had no clock. Their scan inputs (272), the scan inputs
of the functional flops that follow a spare flop on a chain and two scan outputs were left untimed.
Lifting the case analysis on ``scan_en`` clocked them again, which showed the cause. The functional
constraints now set every spare gate's enable to 1 by case analysis, so that timing takes the gates
as open, as a metal-only change that uses a spare flop will leave them (review table, section Spare cell review, SR6). The
constraints are read again after the clusters are made, since the floorplan has none.

The first room search judged only the cells under the block. At placement it gave 14.8 ps of setup
slack and a lane network peak of 67.2% (1.1: 28.3 ps and 60.8%). Judging the cells within 2.7 um
around the block gave 30.3 ps and 69.5%, and was kept. The final layout has 70.0%, where 1.1 had
66.3%.

Target check on the final layout::

    spares: 1292 cells in 68 clusters, 205.2 um^2 or 1.12% of the standard-cell area
      grid clusters (45): a3 a4 a6 a7 b3 b4 b5 b6 b7 c1 ... f9
      unit clusters (8): context hazard intake nodeport regs seq0 seq1 walker
      fill clusters (15): fill1 ... fill15
    spare reach: 22.9 um from u_hazard.pending[72]$_SDFFE_PP0P_ to the centre of cluster d8 (at most 25 um)
    lane network peak density 70.0% in 5.4 um bins at (124.63, 122.85) (at most 75%)
    targets check: pass (0 problems)

Floorplan and scan check::

    chains: 16 of 16, lengths [1145, 1145, 1145, 1146, ..., 1145, 69], 17246 scan flops
    spare flops: 272, 4 of them on the cfg_clk chain 15
    chain balance: core chains of 1145 to 1146 flops (at most 14 apart)

Each new rule of the two checks failed once on an edited copy of a layout: a spare NAND output joined
to a functional net, a NOR input moved to the low net, a flop's D moved to the high net, a
functional D joined to a spare flop's output, a flop's clock moved to ``core_clk``, a master changed,
a spare made movable, the register block's gate moved to ``core_clk``, a gate's enable on the high
net, a functional D on a tie net, a cluster renamed away (reach 31.9 um), a spare flop taken off its
chain, two spare flops swapped between chains and one chain's tail spliced onto another.

The router warned that 136 tie outputs ``hold too many pins or too much wire and were left so``:
these are the spares' own tie cells, which are dont_touch and drive up to 23 pins each, as intended.

Power of the spares (sign-off's per-instance power at the workload, TT): the 1,292 cells leak
0.18 uW in all, the 68 clock gates draw 25.8 uW on their clock pins, and the 272 flops behind them
and the tied gates draw only their leakage.

Timing
------

The sign-off timing of the partial-round loop, the worst path at SS, moved from +18.4 ps (1.1, run
r16) to +17.5 ps, within the spread between runs. The ``drain_ready`` input, 1.1's worst path at
+17.2 ps, now keeps +32.0 ps. At TT and FF the worst path is still the node-structure macro's read
data into the walker, now at +107.6 and +126.7 ps (1.1: +133.2 and +160.3 ps)::

    0.4864 v u_str0.u_macro/rd_out[101] (fakeram_256x128)
    0.9627 v u_walker._13388_/Y (AO33x2_ASAP7_75t_R)      (1.1: 428.0 ps of wire and gate)
    0.9796 v u_walker.parent_word[101]$_DFFE_PP_/D

The gates of that path stand where they stood in 1.1, at (68.6, 30.0) um by the south bank, 200 um
from ``u_str0``. The macro's clock arrives 6 ps later, and the long wire's route came out 48 ps
slower at FF. These corners keep over 100 ps, so the change was not worked on.

In the flow's own timing the global route began at -54.2 ps with 326 failing endpoints, against
-34.6 ps and 142 in 1.1, on the paths from the lane network into the contexts. The repair there
resized 19,177 cells and inserted 1,274 buffers (1.1: 11,784 and none), and the hold repair then
padded 1,208 narrowly met endpoints against 671, which added 2,003 hold buffers (1.1: 871). The
clusters inside the permutation core's fence most likely took room that the lane network's cells
had used. The flow's ECO ended at +3.0 ps of setup, against +9.0 ps in 1.1, and sign-off, which
reads these paths 8 to 15 ps better than the flow, gave the figures above.

Other figures
-------------

Sign-off's power at the workload was 75.1 mW (1.1: 78.5 mW), 45.1 mW of it in the instances. The
clock tree builder made 1,452 buffers against 1,970 in 1.1 with the 68 spare gates among its sinks,
so the tree draws less. The static drop fell to 1.94% on VSS and 1.46% on VDD (1.1: 2.25 and
2.07%). ``make hold-buffers`` counted 3,386 hold buffers (1.1: 2,146): 1,577 at ports, 1,347 on
functional paths in one clock, 189 between the clocks, 239 at SRAM inputs and 34 on shift links.
The record that this run wrote is the one that the release run was held to.
