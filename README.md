# Sweetgrass-SMU

Sweetgrass-SMU is the sparse Merkle state updater of a zk-rollup prover, hardened as one flat ASAP7
block (`smu`) at core_clk 1.2 GHz (833 ps, closed at SS, 0.63 V, 100 C). It keeps a batch's working
set of trie nodes in eight SRAM macros, applies 64-bit key and value updates in arrival order with two
updates in flight, rehashes each changed path with Poseidon2 over the Mersenne-31 field, and returns
the new root digest after every update. The DMA engine on the east edge fills the working set before a
batch and drains the changed nodes after it; software drives the batch through AXI4-Lite registers.

![Routed layout of the 2.2 tree (run r40): the eight SRAM macros in the west strip, the permutation core and lane network in the centre](runs/layout.png)

The specification is in `doc/` (start with `doc/spec.rst` and `doc/interface.rst`), the review table
in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Targets and measured results

The released block is 2.1 (commit 762f015, release run r34, release notes in `doc/release_notes.rst`).
`main` now carries the work of release 2.2, a `core_clk` tree planned from the data flow and the gated
groups, with function, cycle counts, register map, clocks (core_clk 833 ps, cfg_clk 1666 ps), modes,
outline, pins, pin order, macros and the 78 functional gates of 2.1. It is not released: `VERSION`
stays 2.1. The figures below are from run r40, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on
commit 4c7bee6, which ended in SIGNOFF FAIL on one goal, the port register spread (29.2 ps against 25
ps); every other check and goal passed, and so did the own checks, the views and the view check. The
current flow adds one delay cell in front of five early ungated leaves, and run r41 judged that
layout's clocks and slack alone (SIGNOFF PARTIAL, both passed): the spread fell to 17.5 ps and the
skew to 47.1 ps, and the rows that name r41 come from it. The full record of that layout is still to
run. Records are in `runs/` (the 2.1 tree by group r35, the new goals on 2.1 r36, the tree trials r37 to
r39). The block is flat, so there is no partition, and no flat timing across a hierarchy to run.
Releases 1.0 (commit a6dc53b), 1.1 (commit d74975c), 1.2 (commit b4d4fdb), 1.3 (commit def0555), 2.0
(commit b11e67e) and 2.1 (commit 762f015) build from their own checkouts. The 1.3 release commit
f09c491 runs its two sign-offs side by side, which ran out of memory on this 47 GB machine in run r25,
so 1.3 is best rebuilt from def0555.

| Item | Target | Measured (2.2 tree, run r40) | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 833 ps; setup at SS at least +5 ps (goal) | setup WNS +9.2 ps, TNS 0, both modes, extracted (2.1: +7.4 ps) | sign-off goals |
| Clocks as timed | core_clk at most 833 ps, cfg_clk at most 1666 ps, reset pins bounded by one core period (goals of the grade) | 0.833 ns, 1.666 ns, 0.833 ns | sign-off goals |
| Hold, every corner | met | +7.7 ps at FF, +14.9 ps at TT, +29.4 ps at SS, both modes | sign-off |
| Clock skew, core_clk registers | at most 60 ps, worst mode and corner (goal) | 47.1 ps at SS in run r41, 55.6 ps in run r40 (2.1: 97.8 ps) | sign-off clocks, goals |
| Port register spread | at most 25 ps from the mean, worst mode and corner (goal) | 17.5 ps at TT in run r41; 29.2 ps at SS in run r40, which failed the goal (2.1: 37.6 ps) | sign-off clocks, goals |
| Hold buffers | at most 3,000 | 2,886 in the layout of run r41, 2,896 in run r40 (2.1: 4,986) | target check, `make hold-buffers` |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained and met at every corner | sign-off |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained and met at every corner | sign-off |
| Starting utilization | 46% | 46.1% at the floorplan; outline fixed at RTL freeze, die 194.40 x 308.88 um (60,046 um2 against the goal of 60,050) | floorplan check, sign-off goals |
| SLVT | at most 28% of cells | 16.7% of the placed cells | target check |
| Lane network region | peak density 75%, no global-routing overflow | 66.6% peak, no gcell over capacity | target check |
| Static IR drop | 3% per rail; 2.5% (goal) | 1.08% on VSS, 1.12% on VDD (an estimate: SRAM power from fixed figures; 2.1: 2.79%) | sign-off goals |
| Power at the sustained workload | at most 64.0 mW (goal) | 58.06 mW at TT (an estimate: typical-only SRAM views; 2.1: 63.26 mW) | sign-off goals |
| Clock power | reported beside 2.1's | 5.01 mW (2.1: 10.39 mW) | sign-off |
| Gate enables | at least +15 ps at SS at the clock stage and on the ECO database | +31.7 ps and +42.2 ps | `make gate-enables` |
| DRC and LVS | clean | 0 DRC violations, 0 shorts and 0 of 140,253 nets open | sign-off |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06, which is 112.5 ns at 833 ps; 6.53 nJ a compression (2.1: 7.12 nJ) | bench, workload run |
| East pins | routed order matches the list | all 871 pins in the listed order in the routed DEF and the LEF; LEF and pin lists as in 2.1 | floorplan and view checks |
| Coverage | 90% of lines and branches | 99.6% and 98.5% | sign-off |
| Mutants | sign-off's bars | 29 of 30 and 20 of 20 | sign-off |
| Cells | about 50,000 (estimate) | 131,352 placed; 111,725 synthesized | sign-off |
| Spare cells | a cluster within 25 um of every register, tied off, clocked, on the chains | 75 clusters, 1,425 cells; farthest register 22.7 um | target check, floorplan and scan check |

## Status

The block is released as 2.1 (commit 762f015, run r34): SIGNOFF PASS with the release bars, the 70.0 mW
power goal and the goals of the 1.2 GHz grade, and its own checks and view checks passed.

Release 2.2 is in progress and not signed off. Its record run r40 failed one goal, the port register
spread. The delay cells on five early ungated leaves that followed met it in run r41, which judged
only the clocks and slack, so nothing stands in `signoff/pending`. The record run of the current
layout and the release run on a clean checkout have not been made.

Closed for 2.2:

- the analysis of the 2.1 tree by gate group (run r35), the new goals and the hold buffer target,
  seen to fail on 2.1 (run r36), and the tree plan in the specification (section Clock tree);
- the tree itself (`flow/smu/clock.tcl`, `flow/smu/eco.tcl`): the fence lifted for the build, gates
  held outside it, the double-width rule, delay cells above the gates of early groups on the
  extracted wires, `cfg_clk` held to the core mean again, and no hold padding on the global routes
  (runs r37 to r39);
- clock skew 55.6 ps, IR drop 1.12%, power 58.06 mW, setup +9.2 ps, 2,896 hold buffers and every gate
  enable above +15 ps (run r40), then port register spread 17.5 ps and skew 47.1 ps with the leaf
  cells (run r41); no gate is copied, and the clock stage stops if the number of gates changes;
- the review findings CT1 to CT5 (`doc/design_review.rst`).

Open for 2.2:

- the record run on the current layout (sign-off's power, IR drop and goals were last run on the
  layout of run r40; the own checks, views and view check passed on both), the release run, and
  `VERSION` 2.2.

Closed in earlier releases:

- the power recovery of 2.1 (runs r30 to r33): the 2.0 breakdown by load condition, 31 register
  group gates with their enable and reset rules, the power goal of 70.0 mW, the clock gate check's
  one-sided rule for every new gate, the spare room search off the lane network's bins, and the review
  findings AR1 to AR4 (area not taken) and PR1 to PR5 (`doc/design_review.rst`);
- the 1.2 GHz grade of 2.0: clocks at 833 and 1666 ps, the prefix add_mod with its proof, and the
  drain skid's load rule;
- the specification, interface, review table, integration notes and release notes (`doc/`), with
  the ordering rules model-checked in Murphi (`model/murphi/`, `make model`);
- the reference model and the bench cases it writes (`model/`, `tests/cases/`);
- the RTL of every unit at full size, with `SBOX_UNITS` = 2 (`doc/spec.rst`, Sizing);
- the self-checking bench with coverage (the unreached points are unreachable, see `doc/spec.rst`,
  Coverage), mutants (29 of 30 and 20 of 20 caught), gate-level simulation, runs from random starts
  and the clock gate check;
- constraints for the functional and scan shift modes, and the flow from synthesis through the routed
  ECO to the merged GDS (`make final`), with the scan chains stitched in clock tree order;
- the spare cell clusters, placed again after global placement, tied off, clocked through their own
  closed clock gates and on the scan chains, with the procedure and the [frozen] table that a
  metal-only change on them will carry (specification, sections Spare cells and Metal-only changes);
- the whole sign-off of the routed block in both modes at SS, TT and FF (`make signoff`);
- the project's own checks on the routed layout (`make own-checks`): the four-state reset check on
  the RTL and the routed netlist, the random-start runs, the clock gate check, the scan shift through
  all 16 chains, the floorplan, pin-order and scan check, and the target check (SLVT share, lane
  network density and global-routing overflow, and the spare cells' count, reach, tie-off and wiring);
- the hand-off views (`make handoff`), among them the spare cell inventory, and their check against
  the layout (`make check-views`).

Not taken: a smaller outline with area recovery (review table, AR1 to AR4), and gates on the 730
registers that load in every cycle by design, on ``drain_out`` and on the lane network's registers,
which load often and lie inside the permutation core's fence.

The layout of run r40 carries 2,896 hold buffers (`make hold-buffers`): 1,121 at input ports, 1,367 on
functional paths in one clock, 126 between the clocks, 238 at SRAM inputs and 44 on scan shift paths.

The SDC sets no clock-path slew limit, so the target check has no clock-pin slew to hold; sign-off's
clock check holds the clock pins to 60 ps at TT (31.4 ps in run r40).

Known weaknesses, found by the bench, the mutant runs, sign-off's notes, the project's own checks,
the layout trials or by reading the design:

- Setup at SS holds +9.2 ps, on the lane network's external layer into the context lanes, and hold at
  FF +7.7 ps, 3.3 ps less than in 2.1 since the route stage no longer pads narrow hold ends (run
  r39). Sign-off read an earlier trial's worst path 5.5 ps worse than the flow did (run r26), so the
  flow's own slack is not a safe guide below about 10 ps.
- Five ungated leaves carry a delay cell each, on every edge, although the plan puts delay on gated
  branches only; without them the port register spread was 29.2 ps against 25 ps (runs r40, r41).
- The context groups of lanes 3 and 9 hang at the leaf level of the tree and come out 28 to 34 ps
  late, and some leaves of the sequencer groups that spread over the block are late too. These set
  the late end of the skew. Moving such gates up a level of the tree made the skew worse (run r39).
- The structure SRAM 0's read data runs 200 um to the walker's read multiplexer, and in three of six
  tree trials the detailed router took some of these nets in short pieces with many vias, 532 to 582
  ps of wire, which the ECO stage's repair left as they were (run r37). The released layouts met, but
  a change near the west channel can bring it back.
- The ECO stage's delay cells are BUFx2, which scale by 0.43 from SS to FF where the tree scales by
  0.54, and the `cfg_clk` delay chain is made of them too: the `cfg_clk` registers come 2.5 ps ahead
  of the core mean at SS and 17 ps at FF (flow's extraction, run r39).
- The lane network's peak (68.0%) depends on how the cells settle after placement. One trial reached
  81.9% in a bin with no spare cell, from repair cells and one lane cell (run r32), and six spare
  clusters (the context unit's, both sequencers' and three fills) still stand in lane bins because
  no other place lies within reach of their registers.
- Targeted mutants of the new gates (14, through eleven bench runs and the clock gate check) left one
  survivor, the forward digest gates without the reset in their enable, which changes no value, since
  those registers have no reset. The clock gate check now also requires every gate to open in each
  cycle of a reset, and fails on that mutant (commit 0fda43f, after the release commit). The two gates
  held open were caught by the clock gate check alone (release notes, Release 2.1).
- A proof of the 2.0 netlist against the 2.1 RTL ended inconclusive (run r31), so that every gated
  register loads as in 2.0 rests on the bench, the random starts and the clock gate check.
- In a two-state simulator, a testbench that changes the block's inputs on the rising clock edge can
  race the gated clocks in the RTL. The node port's unit bench did (run r31); the top-level bench
  drives on the falling edge.
- `upd_valid` reaches 35 flops, 33 of them the batch unit's elapsed counter and its start flag. It
  met with +148.2 ps in the flow's timing of 2.0 (run r27), so it was left as it is.
- Targeted mutants of the 2.0 RTL left five survivors (release notes, Release 2.0). One, FULL set by
  status bit 0 alone, needs a bench case that the locked bench lacks: an error result held and
  released back to back with a 0x01 or 0x03 result, then IRQ_STATUS read as 0x2.
- The constraints time the spare clock gates as open, so a metal-only change that puts a spare gate's
  enable on a real signal must take that gate out of the case analysis.
- The core spare flops all fill the end of chain 14, so only the first cluster there can be used
  without relinking scan nets in metal (release notes, Release 1.3).
- The view check's stand-alone timer finds no path from a spare flop, whose clock gate has only
  constant inputs, so the scan outputs that spare flops drive (chain 14 and the cfg chain) are
  checked for an arc in the model only, and their slacks are not compared.
- A clock gate held open changes power only, so sign-off's mutant runs, which strip assertions and
  let the bench see only the ports, still count the S-box gate's mutant as a survivor (29 of 30).
  The clock gate check (`make gate-check`) catches it.
- Earlier revisions of the bench gave between 135.0 and 136.8 cycles per compression in Verilator
  with unrelated edits to the bench text. At this revision the builds tried all gave 135.06, and the
  cause is not known.
- The SRAM Liberty views are typical only, so their timing carries a 10% derate, and the power and
  IR figures that rest on them are estimates. The IR figures also rest on the bump array that the
  integration notes require of the chip (43.2 um pitch, 16 um pads).
- Sign-off's DRC deck ran on 124 of the die's 620 windows, and its comparison of the netlist with the
  RTL rests 27 of 52,780 compare points on random cycles rather than a proof.
- The wrapper proof holds for the project's simulation models of the macros, which were not checked
  against the macros' own views.
- The timing models were checked against the block only at the slew and load of the constraints. They
  read up to 12.6 ps less slack than the block on some ports (run r40), and the reset pins' setup
  arcs cannot carry the block's latency-free bound (see the integration notes).
- The LEF and pin lists were compared with those of 2.1 by hand (runs r40 and r41); no check in the
  build compares them with an earlier release.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs three strands side by side: `signoff run signoff/smu.toml --only lock,design,bench,coverage`
and then the mutant check; the model's tests, the formal proof of the prefix adder, the four-state
reset check and the bench from random starts; and the flow through placement, the equivalence proof of
the placed netlist against the RTL, `signoff run --early` on the placed design, and the floorplan and
scan check.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the constants package and the bench cases from the reference model |
| `make model` | runs the Murphi models of the update ordering (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow stages, each saved as a database and DEF under `build/smu/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, then fill and the merged GDS under `build/smu/final/` |
| `make handoff` | the final layout and every hand-off view under `build/smu/views/` (`make views` writes the views of the latest stage) |
| `make signoff` | the whole sign-off of the routed block, then `make own-checks`, the views and `make check-views` (`-D build=FOLDER` on `signoff run` judges a layout built in another folder) |
| `make check-views` | the LEF, the timing models, the scan chain description and the spare cell inventory against the final layout and the shift simulation |
| `make hold-buffers` | the ECO stage's hold buffers by path class, into `build/smu/reports/eco/` |
| `make slack-classes CLASSES_STAGE=global` | setup endpoints below zero at SS by class, with the worst path of each, on a saved placement |
| `make path-slack` | setup slack of the east ready and valid inputs and of the lane network's adder stages on the ECO database |
| `make gate-enables GATES_STAGE=clock` | setup slack at SS of every clock gate enable on a saved stage (clock or eco), worst first |
| `make clock-latency LATENCY_STAGE=eco` | clock arrival of every clock sink at SS, TT and FF and the latency of each clock gate's group |
| `make add-mod-proof` | the formal proof of the prefix add_mod against the two-adder form |
| `make stage-power STAGE=clock ACTIVITY=FILE` | a stage's power at the workload activity of a sign-off run, to judge a change before routing |
| `make check-targets` | the SLVT, lane network density and overflow targets, the hold buffer count and the spare cells on the routed layout |
| `make wrapper-equiv` | proves each SRAM wrapper against its release 1.0 wrapper with the macro model built in |
| `make picture` | draws the routed layout into `runs/layout.png` |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make random-start` | the bench's register, crossing and core reset tests on the RTL from random starts |
| `make gate-check` | the S-box, context and sequencer clock gates closed once the core is quiet, each SRAM clock gate closed in cycles without a read or write, and each register group gate passing an edge only with its group's load, the reset or `scan_en` |
| `make scan-shift` | shift simulation through every scan chain of the placed netlist |
| `make function`, `make mutants` | the sign-off checks that need only the sources |

`build/` is best made a link to a folder outside the checkout (for example under `/var/cache`), so that
CI and a release run start empty. A stage is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (version 1.6 or later), which is the block's
sign-off: only its SIGNOFF PASS counts as signed off. It also uses the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with their versions and the step each
one runs, and OpenROAD with its timer `sta`, Verilator, SymbiYosys with Yosys, ABC and Z3 for the adder proof, Python 3.11 with pytest, and rumur for the Murphi
models.
