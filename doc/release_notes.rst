Release notes
=============

Release 2.2 (not yet released)
------------------------------

Release 2.2 is release 2.1 with a ``core_clk`` tree planned from the data
flow and the gated groups, two corrections in the RTL, and ``scan_en`` timed
in scan shift. Cycle counts, register map (ID stays 0x534D5501), clocks
(``core_clk`` 833 ps, ``cfg_clk`` 1666 ps), modes, outline, pins and pin
order, macros, the 78 functional gates and their enables are those of 2.1.
No gate is copied. ``VERSION`` stays 2.1 until the release run of 2.2 has
passed.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Run r35 read the 2.1 tree by gate group. The fence of the permutation
  core pushed every clock buffer of its registers, and 14 gates, to its
  edges, which made the row of leaves at y = 235 um and nets of up to
  105 um that routed 40 to 50 ps later than estimated. The late, spread
  groups took most of the 4,986 hold buffers.
* The fence is lifted while the tree is built and made again afterwards,
  and gates of other units stay where placement put them. Every level above
  the registers takes the double-width rule (runs r37, trials A to F).
* The ECO stage measures each gate's group on the extracted wires at SS and
  FF, and puts BUFx2 cells in front of the gates of early groups, SRAM gates
  included, then holds ``cfg_clk`` to the core mean again (run r38, CT1, CT2,
  CT4).
* The route stage no longer pads ends that meet hold narrowly, which had
  cost 2,211 buffers in 2.1 (run r39).
* Five ungated leaves that came a whole cell early, with east input
  registers on them, get one cell each, which took the port register
  spread from 29.2 to 17.5 ps (run r41).
* New goals hold sign-off's clock skew (60 ps), port register spread (25
  ps), static IR drop (2.5%) and setup at SS (+5 ps), the power goal is
  64.0 mW, and the target check holds the hold buffers to 3,000 (run r36,
  CT3, CT4).
* While ``drain_valid`` is low, ``drain_addr``, ``drain_beat`` and
  ``drain_data`` now keep the last beat taken, and they read zero from a
  core reset on. In 2.1 the drain output register had no reset and, while
  empty, followed the record multiplexer in every cycle, so the three
  outputs changed between beats and showed a stale node before a drain.
* A CLEAR_STATS that meets a walk step leaves MAX_WALK_STEP at 0 or 4. In
  2.1 it also cleared the step counter, so the next step recorded 1, 2 or 3
  cycles.
* In scan shift, ``scan_en`` is timed as an input with the 2.0 ns budget of
  every scan port (run r42). Before, case analysis held it in both modes,
  and no path from it was timed.
* The drain output register has no reset term, so that ``drain_ready``
  reaches only its load enables. In reset it reloads the skid entry, which
  is cleared, and holds zero from edge 4 of a core reset (run r46: setup
  +10.8 ps at SS, against +1.9 ps with the reset term in run r43).
* A slew and hold stage after the ECO route sizes up the driver of any net
  that misses the slew or capacitance limit on the extracted wires (run r43:
  one SRAM data net at 320.6 ps against 320 ps), and puts a delay cell in
  front of any hold end under the ECO stage's margin at FF (run r46: one
  scan link between spare clusters).
* After each detailed route, nets that the router took in short pieces
  with many vias are ripped up and routed again (run r45: the structure
  SRAM 0's read data at -88.9 ps; run r46: met).
* After the tree is built, late gates move up a level of the tree, spare
  gates drive their flops without the one buffer below them, and leaf
  buffers far from the ungated mean are sized towards it, at the clock
  stage and again on the extracted wires (run r48: skew 55.5 ps at SS,
  against 72.0 ps in run r47). The mean latencies move by under 1.3 ps.
* The four-state reset check holds ``scan_out`` low in every cycle on the
  RTL and on the synthesized netlist, where it is tied low, and leaves it
  to the scan shift test on the routed netlist, where the chains are
  stitched. An undriven ``scan_out`` reads low in the two-state benches, so
  only the four-state simulation shows it.
* The interface states what the design already did in eight places: the
  edges that RUN_CYCLES counts, RUN_CYCLES after a CLEAR_STATS that follows
  the last accepted update, FREE_NODES during a commit, DRAIN_DONE after
  a drain without dirty nodes, MAX_PARTIAL_ROUND at every SBOX_UNITS,
  ``fill_ready`` throughout LOAD, a register write taken at edge 1 or 2 of a
  core reset, and when a later insert fails after status 0x81.

Before and after
~~~~~~~~~~~~~~~~

Release 2.1 (run r33) against the current 2.2 layout (record run r48),
both by sign-off unless named. Power is at TT with each layout's own
workload activity.

================================================  ================  ================
Figure                                            2.1 (r33)         2.2 work (r48)
================================================  ================  ================
Skew over core_clk registers, worst corner        97.8 ps (SS)      55.5 ps (SS)
Port register spread, functional, worst corner    37.6 ps (TT)      26.3 ps (FF)
Port register spread, shift, worst corner         not a port path   31.7 ps (SS)
Hold buffers, total                               4,986             4,033
of which port inputs / functional / between       1,050 / 3,176 /   1,098 / 1,960 /
clocks / SRAM inputs / shift and outputs          122 / 541 / 97    187 / 750 / 38
Mean insertion delay core_clk, SS / TT / FF       462.6 / 330.5 /   479.5 / 338.3 /
                                                  255.1 ps          258.1 ps
Clock power                                       10.39 mW          4.71 mW
Power at the workload                             63.26 mW          57.82 mW
Energy per compression (power times 112.5 ns)     7.12 nJ           6.50 nJ
Static IR drop, VSS / VDD                         2.79 / 2.67%      1.04 / 1.10%
Setup WNS at SS / TT / FF                         +7.4 / +129.1 /   +8.1 / +143.4 /
                                                  +151.3 ps         +204.0 ps
Hold WNS at FF / TT / SS                          +11.0 / +17.4 /   +5.2 / +12.5 /
                                                  +32.9 ps          +27.4 ps
Cells placed                                      133,816           133,555
Lane network peak density                         68.0%             70.5%
SLVT share                                        16.7%             16.3%
================================================  ================  ================

The tree of release 2.2 was built on the RTL of 2.1 first. On that RTL the
record run r40 and run r41 gave a skew of 47.1 ps, a port register spread
of 17.5 ps, setup +9.2 ps at SS and 2,886 hold buffers. The drain and walk
step corrections changed the netlist, and the layouts that followed came out
with later and wider trees (runs r43 and r46), until the gate moves and leaf
sizes of run r48.

Open
~~~~

* One goal misses on the current layout (run r48): port register spread,
  31.7 ps in shift and 26.3 ps in functional mode against 25. The hold
  buffers (4,033) miss the 3,000 of the target check. Both stand in
  ``signoff/pending``.
* The SRAM clock pins of bank 1 come 40 to 42 ps after the registers' mean
  at SS by the flow's extraction, against the 16 ps of the tree plan.
* The clock pins' slew at TT is 59.7 ps against sign-off's 60 ps.
* The release run has not been made, and cannot pass while those stand.

Release 2.1
-----------

Sweetgrass-SMU 2.1 is release 2.0 at less power at the sustained workload:
31 clock gates on register groups that load rarely, among them four inside
each sequencer, take the block from 78.01 mW to 63.26 mW at TT. Function,
cycle counts, register map (ID stays 0x534D5501), clocks (``core_clk``
833 ps, ``cfg_clk`` 1666 ps), modes, outline, pins, pin order and macros are
those of 2.0, and the spare clusters are placed again. The release commit is
762f015 (``VERSION`` 2.1, with the record of run r33), and its
release run, run r34, is ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
on a clean checkout of it with an empty build folder. The recorded figures
in ``runs/signoff.csv`` come from run r33, the ``--record`` sign-off of the
same layout. Releases 1.0 (a6dc53b), 1.1 (d74975c), 1.2 (b4d4fdb), 1.3
(def0555) and 2.0 (b11e67e) still build from their own commits.

The first plan for 2.1 recovered area instead and took the smaller outline
that the outline rule then gives, about 5% less die. Its review showed that
the smaller die breaks the IR feed (12 VSS bumps instead of 17 over it,
about 3.06% drop against 3%), needs about 29% of the registers to go while
the largest groups show little that can, cannot be judged at placement
against 2.0's thin margin, and moves every east pin. So the outline of 2.0
stays (review table, AR1 to AR4).

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Run r30 sorted 2.0's ungated registers by how they load: 6,444 on a rare
  condition drew 9.1 mW at their clock pins, 1,024 that load in every cycle
  by design 1.5 mW, and 2,289 that load often 4.4 mW, against 13.4 mW in
  the clock tree above all of them. A closed gate draws 0.41 uW. The goal of
  70.0 mW rests on the first group, and the sequencers' inner groups are
  margin (PR2).
* 31 gates now cover 8,634 registers: the hazard scoreboard's pending masks
  and forward digests, the intake's queue entries and slots, the node port's
  valid and dirty masks, allocator, drained record, drain skid, fill halves,
  dirty group summaries and free counts, the result register, the batch
  unit's result counters, and four groups in each sequencer (program,
  running digest, path stack record, write buffer) below the sequencer's own
  gate. Each enable is the select of the group's hold multiplexer in the RTL
  ORed with the core reset, and ``scan_en`` opens every gate. The dirty
  group summaries and the free counts take a registered copy of their
  source's load condition. No gate is inside the permutation core's fence,
  and no enable takes a same-cycle east ready or lies on the walk step or
  the partial-round loop (specification, section Register group gates).
* Every candidate was judged by sign-off's power check on its own netlist,
  with the activity of its own workload run, and not with 2.0's activity
  (PR1). The first gated netlist drew 63.66 mW (run r31).
* Enables were judged at the clock stage, where the worst new one had
  +44.2 ps at SS (run r31), and ``make gate-enables`` reports them on any
  stage (PR5).
* The clock gate check holds every new gate to edges only in a cycle with
  its group's load, the reset or ``scan_en`` (PR4). It was seen to fail on
  the node port's valid-mask gate with its enable tied high.
* The spare room search keeps clusters off the lane network's density bins
  and the bins next to them, and a bin's width from one another. A unit or
  fill cluster with no other room within reach takes the emptiest place in
  a lane bin, since registers deep in the lane network lie farther than
  25 um from any place off its bins. The intake's and node port's clusters
  stand by the east edge, where the plan first put them (PR3, run r32).
* The power breakdown script sorts ungated registers by load condition, and
  the node port's unit bench builds again (it had lacked the clock gate
  wrapper since 1.1) and drives its stimulus on the falling edge.

Before and after
~~~~~~~~~~~~~~~~

Release 2.0 (run r28) against 2.1 (run r33, the record sign-off of the
release layout). Power is at TT with each layout's own workload activity,
and includes the 30.0 mW that the limits give the eight SRAMs.

=====================================  ===============  ===============
Figure                                 2.0 (r28)        2.1 (r33)
=====================================  ===============  ===============
Power at the workload, TT              78.01 mW         63.26 mW
Of it, the SRAM allowance              30.0 mW          30.0 mW
Registers                              20.9 mW          8.9 mW
Clock tree (this script's share)       13.4 mW          10.2 mW
Clock gates                            0.1 mW           0.2 mW
Other logic, with leakage              12.3 mW          12.7 mW
SRAM instances                         1.2 mW           1.2 mW
Clock power (sign-off's figure)        13.50 mW         10.39 mW
Node port / scoreboard / intake        7.0/4.7/3.6 mW   1.3/0.4/0.8 mW
Sequencers, each                       2.4 mW           0.2 mW
Result / batch units                   0.5/0.4 mW       0.01/0.3 mW
Permutation core, all parts            22.6 mW          25.4 mW
Repair buffers and gates               2.5 mW           2.8 mW
Functional gates / registers behind    47 / 7,225       78 / 13,643
Energy per compression                 8.78 nJ          7.12 nJ
Setup WNS at SS / TT / FF, func        +9.3/+154.6/     +7.4/+129.1/
                                       +187.7 ps        +151.3 ps
Hold WNS at FF / TT / SS, func         +9.1/+15.5/      +11.0/+17.4/
                                       +31.7 ps         +32.9 ps
Static drop, VSS / VDD                 2.16/1.68%       2.79/2.67%
SLVT share                             15.1%            16.7%
Lane network peak density              74.5%            68.0%
Synthesized cells                      111,876          111,725
Placed cells                           129,976          133,816
Hold buffers                           2,797            4,986
Spare cells / clusters                 1,387 / 73       1,425 / 75
Clock skew at SS, core_clk             55.7 ps          97.8 ps
Cycles per compression                 135.06           135.06
Time per compression                   112.5 ns         112.5 ns
=====================================  ===============  ===============

The unit rows count each clock tree buffer with the unit that holds most of
the sinks below it, so the permutation core, whose registers keep their
clocks, now takes most of the shared tree (its lane network rose from 8.7
to 11.3 mW with no change inside it). Energy per compression is the power
times the 112.5 ns of one compression. Every new gate stood open in under
1% of the workload's cycles (run r31).

Three figures moved the wrong way. The hold buffers rose by 2,189: the
8,634 registers behind the new gates take their clock through a gate and
its own buffers, so the paths from registers on the plain tree into them,
and back, see more skew (97.8 ps at SS over all ``core_clk`` registers,
against 55.7 ps). They draw 0.04 mW. The static drop rose to 2.79% on VSS,
0.21 points under the limit: the tree builder lined up about twenty leaf
buffers of S-box unit 0's tree and of ``core_clk`` along two rows at
y = 234.6 to 235.2 um, x = 121 to 136 um, and the clock buffers within
15 um of the worst node draw 0.69 mW against 0.38 mW in 2.0. The setup
margin at SS fell by 1.9 ps, on the same kind of path as in 2.0.

What was run
~~~~~~~~~~~~

The record run r33 signed off the release layout with ``--record`` (SIGNOFF
PASS, 28 checks, goals 8 of 8 with the 70.0 mW power goal and the period
goals of the grade), and the own checks, the views and the view check
passed on the same layout. The release run r34, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of the release commit 762f015 with an empty build folder, rebuilt the layout from the committed files, the same as r33's byte for byte, and ended in SIGNOFF PASS with the release bars (29 checks, among them lock, goals and record, held to run r33's figures). Its own checks and view checks passed, and ``make`` exited 0. CI passed on a clean clone of 762f015 in 21.3 minutes with its steps in sequence, beside the release run, and on commit b9fc430, with its three strands side by side, in 11.0 minutes, also beside it. The trial of the first gated
netlist (run r31) and the three trials of the spare search (run r32) ran
the whole flow, and the first of them also sign-off's power check. The
clock gate check was seen to fail on the node port's valid-mask gate with
its enable tied high. Fourteen hand-made mutants of the new gates ran
through eleven bench runs with the clock gate check (see Known weaknesses),
and the node port's unit bench and the engine bench (36 runs) passed.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power and IR figures rest on the typical-only SRAM views and on fixed
  SRAM figures for IR, so they are estimates. Glitch power is not in them,
  because the activity comes from a simulation without cell delays.
* Sign-off's DRC deck ran on 124 of the die's 620 windows.
* The comparison of the netlist with the RTL rests 27 of 52,780 compare
  points (the node port's free counts) on random cycles, not a proof.
* A proof of the 2.0 netlist against the 2.1 RTL, which would have shown
  every gated register loading as before, ended inconclusive (run r31).
  The bench, the random starts and the clock gate check stand for it.
* The LEF and the pin lists were compared with those of 2.0 by hand, with
  the LEF comparison script of commit def0555 against 2.0's views rebuilt
  from its sources. No check in the build compares them with an earlier
  release.

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at SS holds +7.4 ps and hold at FF +11.0 ps. An earlier trial's
  sign-off read its worst path 5.5 ps worse than the flow (run r26), so a
  small change can close or open the last paths.
* The static drop rose to 2.79% on VSS, 0.21 points under the limit, at a
  row of clock buffers that the tree builder lined up at y = 235 um.
* The port registers' clock spread is 35.9 ps at SS against sign-off's
  bound of 41.65 ps, since ``res_data`` now takes its clock through a gate.
* The hold buffers rose to 4,986 with the skew between the plain tree and
  the gated groups.
* The lane network's peak (68.0%) depends on how the cells settle after
  placement, and six spare clusters stand in lane bins because no other
  place lies within reach of their registers. Trial A of run r32 reached
  81.9% in a bin with no spare at all.
* Of the fourteen mutants of the new gates, thirteen were caught. The gates
  of the pending mask and of the drain skid held open were caught by the
  clock gate check alone, since they change power only, and the valid-mask
  gate without the reset by three of the eleven runs (those with a reset in
  traffic). The survivor was the forward digest gates without the reset in
  their enable. It changes no value, because those registers have no reset
  and load only outside it. The clock gate check now also requires every
  gate to open in each cycle of a reset, and fails on it in the workload and
  core reset runs (commit 0fda43f, after the release commit, which changes
  the check only).
* The one-sided gate rule cannot see a gate that misses a load. Such a gate
  changes values, and the bench caught every such mutant.
* The five survivors of the 2.0 RTL's mutants still stand (Release 2.0).
* The weaknesses of 1.2 below still hold, except those of the 1.3 change,
  which left main.


Release 2.0
-----------

Sweetgrass-SMU 2.0 is the block at the 1.2 GHz grade: ``core_clk`` 833 ps
and ``cfg_clk`` 1666 ps (still ``core_clk`` divided by two outside the
block, rising edges aligned), closed at SS, 0.63 V, 100 C, in the outline,
pins, pin order and macros of 1.3 and with its function. It is an all-layer
release, so the FULL interrupt that 1.3 made in metal is ordinary RTL, and
the spare clusters are placed again for the next metal-only change. The
release commit is b11e67e (``VERSION`` 2.0, with the record of run r28),
and its release run, run r29, is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on a clean checkout of it with an empty build
folder. The recorded figures in
``runs/signoff.csv`` come from run r28, the ``--record`` sign-off of the
same layout. Release 1.3 builds from commit def0555. Its release commit
f09c491 runs its two sign-offs side by side, which ran out of memory in run
r25, so 1.3 is best rebuilt from def0555, which runs them one after the
other. Releases 1.0 (a6dc53b), 1.1 (d74975c) and 1.2 (b4d4fdb) still build
from their own checkouts.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The clocks are 833 and 1666 ps. Every figure that follows the period moved
  with them: the reset pins' bound of one core period, the functional-mode
  scan pin budgets (40% of the chain's period) and the bench's and the
  constraint check's period in ``design.json``. The sign-off configuration
  holds both periods and the reset bound by goals beside the locked limits,
  which bound the periods from above only (review table, SG4). Uncertainty,
  derates, the pin skew between the clocks and the port budgets are those
  of 1.3.
* FULL (bit 2 of IRQ_ENABLE and IRQ_STATUS) is written into the result
  stream, the batch unit, the bridge and the register block as ordinary
  RTL, with the behaviour that 1.3 specified. The bench of 1.3, with its
  FULL test inside the register test, is now the locked bench, and the RTL
  and the bench landed in one commit (SG1).
* add_mod, the canonical Mersenne-31 sum that ends every stage of the
  partial-round loop and the lane sum, is a prefix adder with the
  end-around carry folded into a five-level cyclic tree (SG2). The trial at
  833 ps (run r26) found the lane sum's stage built as a ripple chain,
  30 ps short at global placement. A formal proof holds the new adder to the
  old one for every input pair (``make add-mod-proof``, in CI). The loop
  keeps 9 cycles a partial round, and no stage was added.
* The drain skid loads on every push, so ``drain_ready`` reaches only the
  drain output's 139 enables and the two valid flops, 141 flops against 280
  (SG3). The ready stays a same-cycle ready, and every east output still
  comes from a flop.
* The spare step of placement takes a register that global placement leaves
  over a macro at the macro's edge, where legalization puts it. The 833 ps
  placement had left one over a structure macro, and no cluster fits there.
* The metal-only change of 1.3 (``eco/``, ``tools/eco.mk``,
  ``signoff/smu_eco1.toml``) left main, since its FULL logic is now RTL.
  The specification keeps the procedure and the rules for the next change.
* Two reports joined the flow: ``make slack-classes`` (setup endpoints below
  zero by class, on a saved placement) and ``make path-slack`` (the east
  inputs and the lane network's adder stages on the ECO database).

Before and after
~~~~~~~~~~~~~~~~

Release 1.3 (run r25) against 2.0 (run r28, the record sign-off of the
release layout). The workload's cycles per
compression did not change, so the time per compression falls with the
period.

=====================================  ===============  ===============
Figure                                 1.3 (r25)        2.0 (r28)
=====================================  ===============  ===============
core_clk / cfg_clk                     889 / 1778 ps    833 / 1666 ps
Setup WNS at SS / TT / FF, func        +27.3/+112.1/    +9.3/+154.6/
                                       +131.1 ps        +187.7 ps
Hold WNS at FF / TT / SS, func         +10.4/+15.9/     +9.1/+15.5/
                                       +26.2 ps         +31.7 ps
Power at the workload, TT              74.94 mW         78.01 mW
Static drop, VSS / VDD                 1.95/1.43%       2.16/1.68%
SLVT share                             16.0%            15.1%
Lane network peak density              72.4%            74.5%
Synthesized cells                      110,588          111,876
Placed cells                           130,905          129,976
Hold buffers                           3,287            2,797
Spare cells / clusters                 1,292 / 68       1,387 / 73
Cycles per compression                 135.06           135.06
Time per compression                   120.1 ns         112.5 ns
Mutants, all / control                 29 of 30,        29 of 30,
                                       20 of 20         20 of 20
Coverage, lines / branches             99.6/99.2%       99.6/99.2%
=====================================  ===============  ===============

The setup margin at SS fell from +27.3 to +9.3 ps, and the worst path moved
from the lane sum to the external layer into the context lanes, which the
prefix adder also ends. Power rose by 3.1 mW, less than the period's 6.7%,
because the macros' 31.2 mW does not follow the clock. The synthesized count
is sign-off's, which counts 8 cells fewer than synthesis's own report
(111,884). The spare count rose with the five extra fill clusters that the
new placement needed. The hold buffers fell by 490, and 1,383 of them sit at
the ports (1.3: 1,560).

What was run
~~~~~~~~~~~~

The record run r28 signed off the release layout with ``--record``
(SIGNOFF PASS, 28 checks, goals 8 of 8 with the period goals of the grade),
and the own checks, the views and the view check passed on the same layout.
The release run r29, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on
a clean checkout of the release commit b11e67e with an empty build folder,
rebuilt the layout from the committed files, the same as r28's byte for
byte, and ended in SIGNOFF PASS with the release bars (29 checks, among them
lock, goals and record, held to run r28's figures). Its own checks and view
checks passed, and ``make`` exited 0. CI passed on clean clones of commit
380083c (16.1 minutes, beside the record run) and of commit 5babc1d
(15.7 minutes, beside the release run). The
adder proof was seen to fail on two wrong adders (the end-around carry
dropped, and the both-all-ones mask dropped). Twenty-six hand-made mutants
of the new RTL ran through all twelve bench runs (see Known weaknesses).

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power and IR figures rest on the typical-only SRAM views and on fixed
  SRAM figures for IR, so they are estimates.
* Sign-off's DRC deck ran on 124 of the die's 620 windows.
* The comparison of the netlist with the RTL rests 42 of 52,768 compare
  points (the node port's free-word counts) on random cycles, not a proof.
* The LEF and the pin lists were compared with those of 1.3 by hand, with
  the LEF comparison script of commit def0555 against the views of run r25
  (same 1,023 pins within the LEF check's tolerance, pin lists equal byte
  for byte). No check in the build compares them with an earlier release.
* The AXI and crossing budgets were not judged in the review. Both met at
  every corner in sign-off.

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at SS holds +9.3 ps and hold at FF +9.1 ps. The trial's sign-off
  read its worst path 5.5 ps worse than the flow (run r26), so a small
  change can close or open the last paths.
* The lane network's peak density is 74.5% against the limit of 75%.
* ``upd_valid`` still reaches 35 flops, 33 of them the batch unit's elapsed
  counter and its start flag. It meets with +148.2 ps in the flow's timing.
* Targeted mutants of the new RTL (26, run against all twelve bench runs)
  left five survivors. Two change nothing that any test can see: the result
  register's ``sent_full`` without reset, which ``sent`` always overwrites
  before it counts, and add_mod's last level reading the group 15 bits below
  instead of 16, which the adder proof shows equal. Two more change add_mod
  only for a sum of exactly p or for two all-ones inputs, which the bench
  never forms and the adder proof (in CI) catches. The last one sets FULL
  from status bit 0 alone, so that status 0x01 or 0x03 would set it. It
  survives because a FULL event can only land while the bridge's clock gate
  is open, which an error event keeps open for 0x81. The bench would catch
  it with an error result held and released back to back with a 0x01 or
  0x03 result, reading IRQ_STATUS 0x2 with FULL clear. The bench is locked,
  so that test is not in it.
* The weaknesses of 1.2 below still hold, except those of the 1.3 change,
  which left main.


Release 1.3
-----------

Sweetgrass-SMU 1.3 is release 1.2 with one more interrupt bit, FULL, made as
a metal-only change on the 1.2 spare cells. IRQ_STATUS.FULL is set by a
result with status 0x81, so the host can tell a full working set from the
other errors without reading every result, and stop its stream early
(Interface, section Interrupt). Every cell of 1.2 and its place, the clock
trees, the pins, the outline and the power layers stay as they are, and only
signal wiring on V1 and M2 to M7 changes. The release is the commit that
sets ``VERSION`` to 1.3, and its release run, run r25, is
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of it
with an empty build folder, which rebuilds 1.2 to GDS, then the change, and
signs off both. The change's recorded figures in ``runs/signoff.csv`` come
from run r24, the ``--record`` sign-off of the change's first routed layout.
Releases 1.0 (a6dc53b), 1.1 (d74975c) and 1.2 (b4d4fdb) still build from
their own checkouts.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* The interface gains bit 2 of IRQ_ENABLE and IRQ_STATUS. FULL is set by
  status 0x81 only, follows the rules of the other bits for resets,
  collisions and the order of events, and ORs into ``irq`` through
  IRQ_ENABLE. ID stays 0x534D5501, and software finds 1.3 by writing 1 to
  IRQ_ENABLE bit 2 and reading it back after the B response.
* The RTL change is ``eco/rtl.patch``. It adds four flops, written on the free
  clock with their reset and hold in the D logic as the spare flops build
  them, and OR terms in front of ``irq`` and bit 2 of the read data. The
  1.2 RTL stays as it is, and make applies the patch to a copy.
* ``eco/full_irq.tcl`` builds that logic from 32 spares on the final 1.2
  database: four flops, two clock gates opened, and 26 gates, nine of them
  buffers that repeat the longest wires or delay the new read term. It
  finds every net by query from the named registers. The specification of
  1.3 (commit def0555) derives the logic and the choice of spares in its
  section Release 1.3: the FULL interrupt.
* Only the 56 nets that change are routed again, with every other net held
  as special wiring in a session of their own (``eco/route_changed.tcl``),
  and their wiring is spliced into the rewired DEF (``eco/splice_def.py``).
  The release's own finishing stage then writes the final database and GDS.
* The change has its own sign-off configuration, ``signoff/smu_eco1.toml``,
  with the locked limits, the modes, corners and goals of 1.2, a [frozen]
  table on the 1.2 final DEF and its own targets: no cell added, removed,
  moved or resized, and at most 56 nets rerouted. The settings that both
  configurations share moved to ``signoff/smu.common.toml``.
* The bench change is ``eco/bench.patch``: a test of FULL from the
  interface, and the bit-2 expectations of the two registers in the
  existing checks. Sign-off holds the bench to twelve runs, so the FULL test
  runs in ``+test=regs`` after the register test, from both resets again,
  and every run of the locked bench stays.
* The target check holds each used spare to ``eco/spares_used.txt`` and every
  other spare to the 1.2 tie-off rules. The spare inventory marks the used
  spares.

Documentation fix for every release: the interface's row on an AXI write
and read arriving in the same cycle said that a read of IRQ_ENABLE or
IRQ_STATUS returns the value that the write leaves. The RTL of 1.0 to 1.3
takes the read at once and the write a cycle later, so the read returns the
value from before the write. The row now says so, and the change's bench
tests it (review table, section Metal-only change review, EC4).

Before and after
~~~~~~~~~~~~~~~~

Sign-off of 1.2 (run r22) against that of the change in the release run
(r25). Run r24, the change's first whole sign-off, had 45 changed nets and
failed on slew (runs r23 and r24).

=====================================  ===============  ===============
Figure                                 1.2 (r22)        1.3 (r25)
=====================================  ===============  ===============
Setup WNS at SS / TT / FF, func        +27.3/+112.1/    +27.3/+112.1/
                                       +131.1 ps        +131.1 ps
Hold WNS at FF / TT / SS, func         +8.9/+13.7/      +10.4/+15.9/
                                       +26.2 ps         +26.2 ps
Slew and capacitance                   within limits    within limits
Cells added, removed, moved, resized   none             0, 0, 0, 0
Nets rerouted                          none             56 of 56
Spare cells used                       0 of 1,292       32 of 1,292
Synthesized cells (reference)          110,167          110,588
Placed cells                           130,905          130,905
Wire length                            1,598,366 um     1,599,186 um
Power at the workload, TT              74.92 mW         74.94 mW
Clock tree, power                      12.22 mW         12.23 mW
Static drop, VSS / VDD                 1.95/1.43%       1.95/1.43%
Mutants, all / control                 29 of 30,        29 of 30,
                                       20 of 20         20 of 20
Coverage, lines / branches             99.6/99.2%       99.6/99.2%
=====================================  ===============  ===============

Hold at FF rose by 1.5 ps. The worst 1.2 hold path, from ``s_axi_wdata[0]``
into ``w_data[0]``, reaches its flop 2.3 ps later in 1.3, while its input
buffer's net, whose wiring is unchanged, reads 4.5 fF against 3.8 fF. The
extra capacitance can only come from changed nets that now run beside it. The synthesized reference grew by 421
cells, since the patched RTL is synthesized afresh, while the layout keeps
every 1.2 cell. The new wiring uses V1 and M2 to M7 only, so the masks of
V1 to V6 and M2 to M7 are made again, and V7, M8, V8 and M9 stay.

The changed nets, by kind, are in the specification of 1.3 (commit def0555,
section Release 1.3: the FULL interrupt). New nets are named ``eco_*``. The existing nets that
changed are the two status bits' register outputs, a copy of ``sent``, the
IRQ_ENABLE and IRQ_STATUS write selects, the read decodes and read strobe,
``w_data[2]``, the bridge's ``cfg_edge_next``, one copy of each reset, the
old next values of ``irq`` and ``r_data[2]``, the four used spare flops'
outputs and the tie nets of the seven clusters used.

What was run
~~~~~~~~~~~~

In the release run, ``make signoff`` rebuilt 1.2 from the committed files,
byte for byte as in run r22, then the change, and ran both sign-offs side by
side with the release bars, then the own checks and the view checks of both
layouts. The change's sign-off ended in SIGNOFF PASS with 30 checks passed,
among them lock, frozen, goals and record (against the figures of run r24).
The 1.2 configuration's sign-off ran out of memory beside the change's and was stopped by the kernel, so it was run again alone on the same build with the release bars, and ended in SIGNOFF PASS with its record check held to run r18's figures. The equivalence check passed on the rewired netlist before routing
and on the routed change, against the synthesized patched RTL. The bench
patch's FULL test was seen to fail on each of nine breaks of the patched
RTL, among them FULL set by 0x80, a lost write-one-to-clear, a clear that
wins over a set in the same cycle, and the unpatched 1.2 RTL. The target
check was seen to fail with a used spare left out of its list and with a
listed net changed.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's DRC deck ran on 124 of the die's 620 windows, which held
  route points of 8 of the 56 changed nets. The rest of the changed wiring
  rests on the router's own check, which found no violation.
* The power and IR figures rest on the typical-only SRAM views and on fixed
  SRAM figures for IR, so they are estimates.
* No constraint overlay for a spare clock gate on a real enable was needed,
  so none was written or run.

Known weaknesses
~~~~~~~~~~~~~~~~

* Only cluster ``hazard`` could give core flops without relinking scan nets,
  so its wires cross the block and need five spare buffers as repeaters.
* The bench is held to twelve runs, so the FULL test runs inside the
  register test.
* Of 32 mutants planted in the FULL logic, one survives the change's bench:
  ``full_pending`` cleared by a cfg reset, which the specification leaves
  free.
* ``make signoff`` of the release commit runs the two sign-offs side by
  side, and on this 47 GB machine that ran out of memory (run r25). Later
  commits run them one after the other.
* The weaknesses of 1.2 below still hold.


Release 1.2
-----------

Sweetgrass-SMU 1.2 is release 1.1 with spare cells for metal-only changes:
68 clusters of 19 cells each, placed near every register, tied off, clocked
and on the scan chains, so that a fix of a few gates after the base layers
are made needs new metal masks only. The RTL, the locked limits, the bench
and its workload, the clock, the outline, the pins and the targets are those
of 1.1, and every 1.1 target still holds. The release is the commit that sets
``VERSION`` to 1.2 (b4d4fdb), and the release run is r22,
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of it
with an empty build folder. It ended in SIGNOFF PASS with the release bars,
and the project's own checks and the view check passed. The recorded
figures in ``runs/signoff.csv`` come from run r18, the ``--record``
sign-off of the first layout with spares (commit 6e6afc5), which differs
from the release only in the scan order of the spare flops, and r22's record
check held its own figures to them. Releases 1.0 (commit a6dc53b) and 1.1
(commit d74975c) still build from their own checkouts.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.1 had no spare cells, so any change of function after the base
layers were made would have needed every mask again.

* Placement makes the clusters after global placement and before the scan
  stitch (specification, section Spare cells). A grid of 6 x 9 sites keeps
  every register within 25 um of a cluster, one more cluster stands at each
  control unit, and a fill cluster goes wherever a register is still left
  farther than 23 um. Each cluster finds free room by query and is placed
  fixed. Each has one ``ICGx1`` clock gate, four scan flops behind it,
  tie-high and tie-low cells, two inverters, two buffers, two NAND2, two
  NOR2, an AOI22, an OAI22, an XOR2 and an AO22 for a 2:1 select, all RVT.
* The clock gate is made on its clock (``cfg_clk`` for the cluster by the
  register block, whose flops are on the cfg chain), with its enable tied
  low and its test enable on ``scan_en``. The tree builds it in, and its
  flops draw no clock power while it is closed. The flops have D tied low
  and are stitched into the chains like the functional flops.
* The logic gates and tie cells are dont_touch after the global connect, so
  repair, the threshold swap and the hold ECO leave them as placed.
* The functional constraints set the spare clock gates' enable to 1 by case
  analysis. With the enable tied low, timing saw the spare flops'
  clocks as constant, and the constraint check of the first placement
  failed on 346 unconstrained endpoints (review table, section Spare cell review, SR6).
* When the chains are stitched again after the clock trees, the spare flops
  go at the end of the shift order, so no functional flop takes its scan
  input from a spare flop. Sign-off's equivalence check cannot decide a spare
  flop that does, and it left 43 such flops undecided in run r18 (review
  table, section Spare cell review, SR7; run r21).
* The target check counts the spares and holds the reach, the tie-off and
  the wiring of every spare. The floorplan and scan check holds the spare
  flops' chains and the balance of the core chains. ``make handoff`` writes
  a spare cell inventory (``views/spare_cells.txt``), which
  ``make check-views`` compares with the final layout.
* The specification gains the derivation of the clusters and a section on
  metal-only changes, with the [frozen] table such a change carries. The
  integration notes say how a change is made and signed off.

Carried over from 1.1, ``make wrapper-equiv`` now proves each 1.1 SRAM
wrapper equal to its 1.0 wrapper with the macro's simulation model built
in, so the clock gate is proved as the macro's enable (run r17). The top
level differs between the two releases only by the eight test enable
connections.

Before and after
~~~~~~~~~~~~~~~~

Spares in run r22 (target check, and the per-instance power of sign-off):

======================  =====  ============  ======================================
Type                    Count  Area, um^2    Cell
======================  =====  ============  ======================================
Clock gate              68     17.85         ``ICGx1_ASAP7_75t_R``
Scan flop               272    99.14         ``SDFHx1_ASAP7_75t_R``
Tie-high, tie-low       136    5.94          ``TIEHIx1``, ``TIELOx1``
Inverter, buffer        272    17.84         ``INVx2``, ``BUFx2``
NAND2, NOR2             272    23.80         ``NAND2x1``, ``NOR2x1``
AOI22, OAI22            136    19.82         ``AOI22x1``, ``OAI22x1``
XOR2                    68     11.90         ``XOR2x1``
AO22 (2:1 select)       68     8.92          ``AO22x1``
All                     1,292  205.2         1.12% of the standard-cell area
======================  =====  ============  ======================================

The 68 clusters are 45 of the grid's 54 sites (nine lie in the macro strip
and find no room), 8 unit clusters and 15 fill clusters. The farthest
functional register is 22.5 um from a cluster centre. The spares leak
0.2 uW in all, and their 68 clock gates draw 26 uW on their clock pins,
while the 272 flops behind them draw none.

Timing, layout, power and IR (sign-off, ``make hold-buffers`` and the floorplan
and scan check):

=====================================  ===============  ===============
Figure                                 1.1 (r16)        1.2 (r22)
=====================================  ===============  ===============
Setup WNS at SS / TT / FF, func        +17.2/+133.2/    +27.3/+112.1/
                                       +160.3 ps        +131.1 ps
Hold WNS at FF / TT / SS, both modes   +11.1/+17.1/     +8.9/+13.7/
                                       +33.4 ps         +26.2 ps
Clock latency at SS, core_clk          427.3 ps         456.5 ps
Clock skew at SS / clock-pin slew TT   60.3 / 35.0 ps   70.3 / 34.4 ps
Clock tree buffers                     1,970            1,452
Synthesized / placed cells             110,167/128,334  110,167/130,905
Cell area                              18,018 um^2      18,289 um^2
Wire length                            1,615,384 um     1,598,366 um
SLVT share                             14.6%            16.0%
Lane network peak density              66.3%            72.4%
Global-route overflow, lane network    0 gcells         0 gcells
Power at the workload, TT              78.5 mW          74.9 mW
Instances, without the 30 mW for IR    48.5 mW          44.9 mW
Clock tree, power                      15.8 mW          12.2 mW
Static drop, VSS / VDD                 2.25/2.07%       1.95/1.43%
Scan chains, core / cfg                1,127-1,128/65   1,145-1,146/69
Hold buffers                           2,146            3,287
  scan shift links                     26               36
  port inputs and outputs              1,234            1,560
  functional, one clock                642              1,291
  functional, across the clocks        144              183
  SRAM inputs                          100              217
=====================================  ===============  ===============

Setup at SS now ends on the lane sum of the partial round inside the lane
network (``rest_pair`` into ``rest_sum``, +27.3 ps). The partial-round loop
into a context lane (1.1: +18.4 ps) and the ``drain_ready`` input (1.1's
worst path, +17.2 ps, now +42.5 ps) keep more. At TT and FF the worst path
is still the node-structure macro's read data into the walker, and it lost
21 and 29 ps. That path crosses the block from ``u_str0`` at the north end
to a walker gate at (68.6, 30.0) um by the south bank. The gates on the
path stand where they stood in 1.1, and in run r18, which had the same
spare placement, the macro's clock arrived 6 ps later and the long wire's
route came out slower (476 ps to the first gate at FF, against 428 ps).

The global route of run r18 began with worse timing on the paths from the
lane network into the contexts (-54.2 ps against -34.6 ps before repair,
flow timing), most likely because the clusters inside the permutation
core's fence took room that the lane network's cells had used. The repair
then resized more cells and padded more narrowly met hold endpoints
(1,208 against 671 in 1.1), which gave most of the extra hold buffers; the
release layout's route stage added 1,969 against 876 in 1.1. The tree
builder, with 68 more gates, made 518 fewer buffers (1,452 against 1,970),
so the clock tree and the whole block draw less. Two trials that placed the
unit clusters differently (runs r19 and r20) failed the lane network's
density target, which shows how close to it the spares bring that region.

What was run
~~~~~~~~~~~~

In the release run, ``make signoff`` rebuilt every stage from the committed
files and ran the whole sign-off in both modes at SS, TT and FF with
extracted parasitics and the release bars, then the project's own checks
and the view check on the same layout. Run r18 ran the same on the layout
before the scan order of the spare flops was changed (run r21), and failed
only sign-off's equivalence check and four items of the view check. In r22
sign-off ended in SIGNOFF PASS with 29 checks passed, the lock, the record
and the power goal among them. The bench, the gate-level simulations, the
mutant runs (29 of 30 and 20 of 20, the same survivor as in 1.1) and the
equivalence of the final netlist with the synthesized netlist and with the
RTL passed on the release layout, as did the project's own checks and the
view check.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No metal-only change has been made on the spares yet, so the [frozen]
  table of the specification has not been run through sign-off's frozen
  check.
* The spare gates' function after a change is not simulated. Their wiring
  is held by the target check, and the flops are shifted in the scan
  simulation.
* The power and IR figures rest on the typical-only SRAM views and on fixed
  SRAM figures for IR, and leave out glitch power, so they are estimates.
* The wrapper proof holds for the project's simulation models of the
  macros, which were not checked against the macros' own views, and covers
  functional mode (test enable held low).

Known weaknesses
~~~~~~~~~~~~~~~~

* The intake's and node port's clusters stand at the centroid of their
  registers, inside the permutation core's fence, and not by the east edge
  as the plan put them. The east column's spares are the grid's column f
  and five fill clusters. The two trials that moved them (runs r19 and r20)
  failed the lane network's density target.
* A spare cluster in the lane network leaves its 5.4 um bin about 10 points
  above its neighbours, and the peak there ranged from 70.0% to 87.1% over
  the layouts of runs r18 to r22. The release layout has 72.4%. A room search that keeps the clusters off the lane
  network's bins would be the first change before the spares are placed
  again.
* The view check's stand-alone timer finds no path from a spare flop, whose
  clock gate has only constant inputs, so the scan outputs that spare flops
  drive (the ends of chain 14 and of the cfg chain) are checked for an arc
  in the model only, and their slacks are not compared with the block's.
* The spare flops fill the end of chain 14, so a metal-only change that uses
  one puts it on that chain, or on the cfg chain for cluster ``regs``,
  whatever its place.
* The block carries 3,287 hold buffers (1.1: 2,146), 1,560 of them at ports.
* The timing constraints take the spare clock gates as open, so a change
  that puts a spare gate's enable on a real signal must also take that gate
  out of the case analysis.
* The weaknesses of 1.1 and 1.0 below stand as they were, except that the
  1.1 RTL is now proved equal to the 1.0 RTL at the SRAM wrappers, with the
  figures of 1.2 in the README.

Release 1.1
-----------

Sweetgrass-SMU 1.1 is release 1.0 with the clock of every SRAM macro gated
by the macro's chip enable. Function, clock, outline, pins and targets are
those of 1.0, and the bench, its cases and the workload are unchanged. Power
at the sustained workload falls from 102.0 mW to 78.5 mW at TT, against
the goal of at most 88.0 mW in ``signoff/smu.toml``. The release is the
commit that sets ``VERSION`` to 1.1 (d74975c), and the release run is r16,
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of it
with an empty build folder. The recorded figures in ``runs/signoff.csv``
come from run r14, the ``--record`` sign-off of commit f28293b, whose layout
differs from the release only by the route and ECO fixes below, and r16's
record check held its own figures to them. Release 1.0 (commit a6dc53b) still builds from
its own checkout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Run r13 shared out 1.0's power by kind of cell and by unit. Sign-off's
102.0 mW is the instances' 72.0 mW plus the 30 mW that the limits give the
eight SRAMs for IR analysis, which no change in the block moves. Of the
72.0 mW, the macros drew 25.3 mW, nearly all of it their clock pins' internal
power, which the Liberty views charge on every edge whether the macro is
enabled or not. The workload reads or writes each macro in under 1% of its
cycles.

* Each SRAM wrapper now clocks its macro through a ``smu_clock_gate`` whose
  enable is the macro's chip enable, with the test enable on ``scan_en``.
  The macro keeps its memory and read data through the idle cycles, so
  nothing changes at the ports or in any register. The review table lists
  the change as LC7.
* Placement puts each gate beside its macro's clock pin. The tree builder
  joins the gate's input early by the delay behind it, so at the clock stage
  the macros were clocked 12 ps before to 16 ps after the registers' mean
  (1.0: 2 to 15 ps after).
* The clock gate check also holds every SRAM gate closed in each cycle
  without a read or write. It fails on a copy of the RTL with the stack
  gates held open, which the bench passes.
* The route stage spreads the cells around a gcell that the repaired global
  route leaves over capacity, and routes again, because the new placement
  left one such gcell in the lane network (run r14). It also clears the
  markers of earlier routes, which the router wrote into the report of a
  route that overflowed nowhere. The ECO stage now repairs the scan enable
  tree's slew on the extracted wires, because the spreading comes after the
  route stage's repair of that tree, and the first release run (r15) failed
  sign-off's slew check on 19 of its pins.
* ``make stage-power`` gives a stage's power at a sign-off run's workload
  activity, so that a change is judged at the clock trees. It read 72.2 mW
  for 1.0's instances and 48.7 mW for 1.1's there, against sign-off's 72.0
  and 48.6 mW on the final layouts of runs r12 and r14.

The SRAM gates alone bring the block under the goal, so the other items of
the breakdown were not taken in 1.1. They stay the next steps, in the order
that the breakdown gives. The registers that load in under 5% of cycles and
have no gate (7,467, among them the 512-bit masks and the forward buffers)
draw 9.9 mW, plus their share of the tree's 15.8 mW. The sequencer gates
stand open in 95 to 98% of cycles while their registers load in under 1%.
Datapath isolation would work on 12.0 mW of logic, most of it in the S-box
units, which are busy in most cycles of this workload. Leakage is 1.27 mW
at TT in all, so a change of threshold flavour can gain little.

Before and after
~~~~~~~~~~~~~~~~

Power by kind of cell and by unit, at TT with the workload's activity (runs
r12 and r16, shared out by ``scripts/power_breakdown.py``):

=====================================  ===========  ===========
Figure                                 1.0 (r12)    1.1 (r16)
=====================================  ===========  ===========
Power at the workload                  102.0 mW     78.5 mW
Instances, without the 30 mW for IR    72.0 mW      48.5 mW
SRAM macros                            25.3 mW      1.2 mW
Registers                              19.5 mW      19.5 mW
Clock tree and gates                   14.9 mW      15.8 mW
Other logic                            12.3 mW      12.0 mW
Leakage, included above                1.31 mW      1.27 mW
Lane network                           10.4 mW      10.6 mW
S-box units                            7.7 mW       7.6 mW
Node port                              6.6 mW       6.8 mW
Hazard scoreboard                      4.4 mW       4.7 mW
Update intake                          3.2 mW       3.4 mW
Sequencers                             4.5 mW       4.7 mW
Each SRAM wrapper                      3.2 mW       0.1 to 0.2 mW
Workload energy                        15,588 nJ    12,002 nJ
=====================================  ===========  ===========

SRAM duty and gating. Each macro is read or written in 0.5 to 0.8% of the
workload's cycles. In 1.0 its clock ran in every cycle, and in 1.1 it runs
in exactly the cycles of its accesses. The other gates are as in 1.0: the
walker's is open in 3.3% of cycles, the context lanes' in 11 to 12%, the
S-box units' in 97.5% and 66.4%, and the sequencers' in 95 to 98% for
registers that load in under 1% of cycles.

Timing, layout and IR (sign-off, and ``make hold-buffers`` for the hold
buffers):

=====================================  ===============  ===============
Figure                                 1.0 (r12)        1.1 (r16)
=====================================  ===============  ===============
Setup WNS at SS / TT / FF, func        +21.8/+200.0/    +17.2/+133.2/
                                       +267.2 ps        +160.3 ps
Hold WNS at FF / TT / SS, both modes   +10.9/+16.7/     +11.1/+17.1/
                                       +29.8 ps         +33.4 ps
Clock latency at SS, core_clk          411.6 ps         427.3 ps
Clock skew at SS                       53.4 ps          60.3 ps
Synthesized / placed cells             109,986/127,203  110,167/128,334
Cell area                              18,089 um^2      18,018 um^2
Wire length                            1,562,804 um     1,615,384 um
SLVT share                             16.2%            14.6%
Lane network peak density              64.8%            66.3%
Static drop, VSS / VDD                 1.96/1.82%       2.25/2.07%
Hold buffers                           1,906            2,146
  scan shift links                     45               26
  port inputs                          1,165            1,234
  functional, one clock                418              642
  functional, across the clocks        153              144
  SRAM inputs                          125              100
=====================================  ===============  ===============

Only the SRAM figures moved by design. The block is synthesized flat, so the
wrapper change gave a netlist of 181 more cells that placed a little
differently, and the tree builder cut finer leaves (about 1 mW more tree
power and a new spread of hold buffers). The worst setup path at SS now
runs from the ``drain_ready`` input into the drain skid buffer (+17.2 ps),
with the partial-round loop from the lane network into a context lane next
(+18.4 ps). At TT and FF it runs from a node-structure macro's read data
into the walker, since the macro's typical-only view gives it the same
delay at every corner. The worst
static drop rose although the block draws less: the SRAMs count at their
fixed 30 mW in the IR analysis whether gated or not, and the worst point,
a clock leaf buffer of S-box unit 0, has about 16% more cell power within
10 um of it than in 1.0.

What was run
~~~~~~~~~~~~

In the release run r16, ``make signoff`` rebuilt every stage from the
committed files and ran the whole sign-off in both modes at SS, TT and FF
with extracted parasitics and the release bars, then the project's own
checks and the view check on the same layout. Every RTL change passed the
locked bench, the gate-level simulations, the mutant runs (29 of 30 and
20 of 20, the same survivor as in 1.0), the four-state reset check on the
RTL and the routed netlist, the random-start runs, the clock gate check and
the sign-off equivalence of the netlist with the RTL. Sign-off ended in
SIGNOFF PASS with 29 checks passed, the lock and the record check among
them, and the own checks and the view check passed.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 1.1 RTL was not proved equal to the 1.0 RTL. The equivalence tool
  compares the macros at their pins as black boxes, and their clock pins
  differ between the two by design. The two behave alike only because a
  macro does nothing on an edge with its chip enable low and keeps its read
  data, which is the macro's own behaviour and not logic that the tool can
  see. The bench, the gate-level simulations and the equivalence of the
  netlist with the new RTL cover the change instead.
* The power and IR figures rest on the typical-only SRAM views and on fixed
  SRAM figures for IR, and leave out glitch power, so they are estimates.
  The 1.1 macro figure is what the Liberty views charge per edge, at the
  duty that the workload gives.
* ``make stage-power`` uses the activity of a final netlist on an earlier
  stage's database, so the cells that later stages add have no activity of
  their own there.
* The other items of the breakdown (register gating, datapath isolation,
  threshold flavours) were not tried.

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at SS keeps +17.2 ps (1.0: +21.8 ps), on the ``drain_ready`` input
  and on the partial-round loop (+18.4 ps), which only another pipeline
  stage in the frozen RTL would deepen.
* A clock gate held open changes power only. Sign-off's mutant runs see only
  the ports, so they count the S-box gate's as a survivor, and the clock gate
  check catches it. The same holds for the SRAM gates, whose held-open
  mutant sign-off did not draw in r16.
* The worst static drop rose to 2.25%, under the 3% limit, at a hot spot
  of S-box unit 0.
* Of the 2,146 hold buffers, 1,234 sit at inputs whose minimum delay is 0 ps
  at the mean clock arrival.
* The weaknesses of 1.0 below stand as they were, with the figures of 1.1 in
  the README.

Release 1.0
-----------

Sweetgrass-SMU 1.0 is the signed-off sparse Merkle state updater, a flat
ASAP7 block of 127,203 placed cells and eight SRAM macros on a
194.40 x 308.88 um die, closed at core_clk 1.125 GHz (889 ps) at SS,
0.63 V, 100 C. The release is the commit that sets ``VERSION`` to 1.0. Its
figures come from run r11, a clean checkout of commit 379ea06 built with an
empty build folder and eight threads by ``make signoff``. The release commit
changes only documents and the recorded figures, and the release run
(``make signoff SIGNOFF_ARGS=--release`` on a clean build of the release
commit a6dc53b) is run r12. It ended in SIGNOFF PASS with the release bars,
the lock and the record check passing, and it gave the same final layout as
run r11, byte for byte.

What is delivered
~~~~~~~~~~~~~~~~~

* The RTL (``rtl/``), frozen since run r07, with the specification, the
  interface, the review table and the integration notes (``doc/``).
* The reference model, the bench cases it writes and the self-checking
  testbench (``model/``, ``tests/``, ``tb/``).
* Constraints for the functional and scan shift modes (``constraints/``).
* The flow from synthesis to the merged GDS, with the routed ECO stage
  (``flow/``, ``tools/``), and the sign-off configuration (``signoff/``).
* The hand-off views, built by ``make handoff`` from the final layout and
  checked by ``make check-views``: GDS, LEF, the routed netlist with and
  without supplies, SPEF, timing models at SS and FF, the SDC of both modes,
  the pin lists and the scan chain description. The integration notes give
  each file.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ===================  ===============================
Item                                Target               Run r11
==================================  ===================  ===============================
Setup at SS, both modes, extracted  889 ps period        +21.8 ps, TNS 0
Hold, every corner, both modes      met                  +10.9 ps at FF
Starting utilization                46%                  45.9%, die 60,046 um^2
SLVT                                at most 28%          16.2% of placed cells
Lane network region                 75% peak, no         64.8% peak, no gcell over
                                    overflow
Static IR drop                      3% per rail          1.96% VSS, 1.82% VDD (estimate)
DRC and LVS                         clean                0 violations, 0 shorts, 0 opens
Walk step                           at most 4 cycles     4
Partial round                       at most 11 cycles    9
Cycles per node compression         at most 140          135.06
East pin order                      matches the list     matches (871 pins)
Coverage                            90%                  99.6% lines, 99.2% branches
Mutants                             26 of 30, 14 of 20   29 of 30, 20 of 20
Power at the workload               none                 102.0 mW at TT (estimate)
==================================  ===================  ===============================

What was run
~~~~~~~~~~~~

In run r11, ``make signoff`` rebuilt every stage from the committed files
and ran the whole sign-off in both modes at SS, TT and FF with extracted
parasitics, then the project's own checks on the same layout: the
four-state reset check on the RTL and the routed netlist, the random-start
runs of the bench, the clock gate check, the scan shift through all 16
chains, the floorplan, pin order and scan check, the target check, and the
check of the hand-off views. Sign-off ended in SIGNOFF PASS with 27 checks
passed. Its lock check had nothing to compare in that checkout, and the
record check was not applicable, since the run wrote the figures. The
release run r12 ran the same with the release bars and passed 29 checks,
the lock and the record check among them, and the own checks and the view
check passed again.

What was not run, or rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The platform's SRAM views are typical only. Timing through the macros
  carries a 10% derate on typical data, and the power and IR figures count
  the SRAMs at fixed figures (30 mW a block), so they are estimates.
* The IR figure rests on an assumed feed of the M9 straps from a 43.2 um bump
  array with 16 um pads, which the integration notes state as a requirement
  on the chip.
* Sign-off's DRC deck ran on 124 of the die's windows, and its
  comparison of the final netlist with the RTL rests 32 of 52,748 compare
  points on random cycles instead of a proof.
* The timing models were compared with the block at the slew and load of the
  constraints only, not over the rest of their tables.
* The chip-level timing, IR and DRC runs belong to chip integration.

Known weaknesses
~~~~~~~~~~~~~~~~

* An S-box unit's clock gate held open changes power only. Sign-off's
  mutant runs see only the ports, so they count it as a survivor, and the
  clock gate check catches it.
* Earlier revisions of the bench gave 135.0 to 136.8 cycles per compression
  in Verilator with unrelated edits to the bench text. This revision gives
  135.06 in every build tried, and the cause was not found.
* Of the 1,906 hold buffers, 1,165 sit at inputs whose minimum delay is 0 ps
  at the mean clock arrival; 45 are on scan shift paths.
* Setup at SS keeps 21.8 ps on the partial-round loop, which only another
  pipeline stage in the frozen RTL would deepen.
* The timing models read up to 9.4 ps less slack than the block on some
  AXI inputs, and the reset pins' arcs cannot carry the block's bound
  without clock latency.
