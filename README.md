# Sweetgrass-SMU

Sweetgrass-SMU is the sparse Merkle state updater of a zk-rollup prover, hardened as one flat ASAP7
block (`smu`) at core_clk 1.2 GHz (833 ps, closed at SS, 0.63 V, 100 C). It keeps a batch's working
set of trie nodes in eight SRAM macros, applies 64-bit key and value updates in arrival order with two
updates in flight, rehashes each changed path with Poseidon2 over the Mersenne-31 field, and returns
the new root digest after every update. The DMA engine on the east edge fills the working set before a
batch and drains the changed nodes after it; software drives the batch through AXI4-Lite registers.

![Routed layout of the current 2.2 work (run r48): the eight SRAM macros in the west strip, the permutation core and lane network in the centre](runs/layout.png)

The specification is in `doc/` (start with `doc/spec.rst` and `doc/interface.rst`), the review table
in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Targets and measured results

The released block is 2.1 (commit 762f015, release run r34, release notes in `doc/release_notes.rst`).
`main` carries the work of release 2.2: a `core_clk` tree planned from the data flow and the gated
groups, corrections in the RTL (the drain outputs between beats and after a reset, with the drain
register free of a reset term, and MAX_WALK_STEP after CLEAR_STATS), `scan_en` timed in scan shift,
detoured nets routed again after each detailed route, and a slew and hold stage after the ECO route.
Register map, clocks (core_clk 833 ps, cfg_clk 1666 ps), modes, outline, pins, pin order and macros
are those of 2.1. It is not released: `VERSION` stays 2.1, and the port register spread goal and
the hold buffer target miss.

The current layout is that of commit 69255e9, which balances the tree by gate moves and leaf sizes
(`make final THREADS=8`; later commits change documents only). Run r48, `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean checkout of a commit on top of 4333681 whose RTL, constraints and
scripts are those of 69255e9, ended in SIGNOFF FAIL on the goals alone: the port register spread failed under its
pending row, and the clock skew goal passed, so its pending row had nothing under it and is now
removed. Every other check passed, and so did the own checks, views and view check, except the hold
buffer target. The figures below are from run r48 unless another run is named. Records are in `runs/`
(the scan_en timing r42, the record runs r43, r44 and r47, the detoured nets r45, the drain timing
r46, the tree balance r48; the tree's history r35 to r41). The block is flat, so there is no
partition, and no flat timing across a hierarchy to run. Releases 1.0 (commit a6dc53b), 1.1 (commit
d74975c), 1.2 (commit b4d4fdb), 1.3 (commit def0555), 2.0 (commit b11e67e) and 2.1 (commit 762f015)
build from their own checkouts. The 1.3 release commit f09c491 runs its two sign-offs side by side,
which ran out of memory on this 47 GB machine in run r25, so 1.3 is best rebuilt from def0555.

| Item | Target | Measured | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 833 ps; setup at SS at least +5 ps (goal) | setup WNS +8.1 ps functional and +1154.7 ps shift, TNS 0, extracted; the goal passes (r47: +10.8 ps; 2.1: +7.4 ps) | sign-off slack |
| Clocks as timed | core_clk at most 833 ps, cfg_clk at most 1666 ps, reset pins bounded by one core period (goals of the grade) | 0.833 ns, 1.666 ns, 0.833 ns | sign-off goals |
| Hold, every corner | met | +5.2 ps at FF, +12.5 ps at TT, +27.4 ps at SS, both modes (r47: +10.6 ps at FF) | sign-off slack |
| Clock skew, core_clk registers | at most 60 ps, worst mode and corner (goal) | 55.5 ps at SS, met (r47: 72.0 ps; 47.1 ps on the 2.1 RTL in run r41; 2.1: 97.8 ps) | sign-off clocks |
| Port register spread | at most 25 ps from the mean, worst mode and corner (goal) | 31.7 ps at SS in shift, where every scan flop is now a port register, and 26.3 ps at FF in functional mode: misses (r47: 44.4 and 28.1 ps; 2.1: 37.6 ps) | sign-off clocks |
| Hold buffers | at most 3,000 | 4,033, misses (r47: 4,138; 2,886 on the 2.1 RTL in run r41; 2.1: 4,986) | target check, `make hold-buffers` |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained and met at every corner | sign-off |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained and met at every corner | sign-off |
| Scan ports in shift, `scan_en` included | 2.0 ns | met, `scan_en` with +1.1 ns at SS | sign-off slack, `make scan-enable` |
| Starting utilization | 46% | 46.1% at the floorplan; outline fixed at RTL freeze, die 194.40 x 308.88 um (60,046 um2 against the goal of 60,050) | floorplan check, sign-off goals |
| SLVT | at most 28% of cells | 16.3% of the placed cells | target check |
| Lane network region | peak density 75%, no global-routing overflow | 70.5% peak, no gcell over capacity in the last global route | target check |
| Slew, capacitance | the library's limits | none over at any corner or mode; worst slew 260.5 ps against 320 ps at FF | sign-off |
| Static IR drop | 3% per rail; 2.5% (goal) | 1.10% on VDD, 1.04% on VSS (an estimate: SRAM power from fixed figures; 2.1: 2.79%) | sign-off goals |
| Power at the sustained workload | at most 64.0 mW (goal) | 57.82 mW at TT (an estimate: typical-only SRAM views; 2.1: 63.26 mW) | sign-off goals |
| Clock power | reported beside 2.1's | 4.71 mW (r47: 4.86 mW; 2.1: 10.39 mW) | sign-off |
| DRC and LVS | clean | 0 DRC violations, 0 shorts and 0 of 142,804 nets open | sign-off |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06, which is 112.5 ns at 833 ps; 6.50 nJ a compression (2.1: 7.12 nJ) | bench, workload run |
| East pins | routed order matches the list | all 871 pins in the listed order in the routed DEF and the LEF; LEF and pin lists equal r47's, which equal 2.1's | floorplan and view checks |
| Coverage | 90% of lines and branches | 99.56% and 98.33% (commit f441ea6) | sign-off |
| Mutants | sign-off's bars | 29 of 30 and 20 of 20 | sign-off |
| Cells | about 50,000 (estimate) | 133,555 placed; 111,621 synthesized | target check, synthesis |
| Spare cells | a cluster within 25 um of every register, tied off, clocked, on the chains | 70 clusters, 1,330 cells; farthest register 22.5 um | target check, floorplan and scan check |

## Status

The block is released as 2.1 (commit 762f015, run r34): SIGNOFF PASS with the release bars, the 70.0 mW
power goal and the goals of the 1.2 GHz grade, and its own checks and view checks passed.

Release 2.2 is in progress and not signed off. The whole sign-off of the current layout, run r48,
failed on the goals alone, as above. Two items stand in `signoff/pending`: the goal of port register
spread and the hold buffer target. The release run has not been made, and cannot pass while they
stand.

Closed for 2.2:

- the analysis of the 2.1 tree by gate group (run r35), the new goals and the hold buffer target,
  seen to fail on 2.1 (run r36), and the tree plan in the specification (section Clock tree);
- the tree itself (`flow/smu/clock.tcl`, `flow/smu/eco.tcl`) with the delay cells on early gated
  groups and early ungated leaves (runs r37 to r41), which on the 2.1 RTL met the skew, spread and
  hold buffer goals (skew 47.1 ps, port register spread 17.5 ps, 2,886 hold buffers, runs r40 and
  r41);
- the drain outputs, which keep the last beat taken while `drain_valid` is low and read zero after a
  core reset, and MAX_WALK_STEP, which reads 0 or 4 when CLEAR_STATS meets a walk step, each with a
  unit bench test that failed on the old RTL (`make unit-engine`, which CI runs);
- the drain register without a reset term, so that `drain_ready` reaches only its load enables and
  setup at SS is +10.8 ps, which meets the goal (runs r46 and r47);
- the whole sign-off of that layout (run r47);
- the tree balanced by gate moves, spare gates without their single buffer and leaf sizes at the
  clock stage and on the extracted wires, which meets the skew goal at 55.5 ps (run r48);
- nets that the detailed router takes in short pieces, routed again after each detailed route, and
  hold ends under the ECO stage's margin given a delay cell in the slew stage (runs r45, r46);
- `scan_en` timed in scan shift, with the tester's settle time in the integration notes (run r42);
- the target check reading the last global route, the SRAM clock gate check failing on an unknown
  chip enable, and the slew stage after the ECO route (run r43);
- the interface's statements on RUN_CYCLES (also after a CLEAR_STATS that follows the last accepted
  update), FREE_NODES during a commit, DRAIN_DONE, fill_ready, a
  register write at the start of a core reset, FULL and MAX_PARTIAL_ROUND, and the specification's
  rate table, coverage list and pin pitches;
- the review findings CT1 to CT5 (`doc/design_review.rst`).

Open for 2.2:

- the port register spread of the current layout against 25 ps: 31.7 ps in shift mode, where
  `scan_en` makes every scan flop a port register, and 26.3 ps at FF in functional mode, where
  `u_batch.load_copy` is the earliest;
- 4,033 hold buffers against 3,000;
- the SRAM clock pins of bank 1, 40 to 42 ps after the registers' mean at SS by the flow's
  extraction (run r48), against the 16 ps that the tree plan keeps;
- the release run and `VERSION` 2.2.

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
  the RTL and the routed netlist (`scan_out` held low on the RTL; the routed netlist's chains are
  stitched, so there it is left to the scan shift), the random-start runs, the clock gate check, the scan shift through
  all 16 chains, the floorplan, pin-order and scan check, and the target check (SLVT share, lane
  network density and global-routing overflow, and the spare cells' count, reach, tie-off and wiring);
- the hand-off views (`make handoff`), among them the spare cell inventory, and their check against
  the layout (`make check-views`).

Not taken: a smaller outline with area recovery (review table, AR1 to AR4), and gates on the 730
registers that load in every cycle by design, on ``drain_out`` and on the lane network's registers,
which load often and lie inside the permutation core's fence.

The current layout carries 4,033 hold buffers (`make hold-buffers`): 1,098 at input ports, 1,960 on
functional paths in one clock, 187 between the clocks, 750 at SRAM inputs, 36 on scan shift paths and 2
on mixed paths.

The SDC sets no clock-path slew limit, so the target check has no clock-pin slew to hold; sign-off's
clock check holds the clock pins to 60 ps at TT (59.7 ps in run r48).

Known weaknesses, found by the bench, the mutant runs, sign-off's notes, the project's own checks,
the layout trials or by reading the design:

- Setup at SS holds +8.1 ps and hold at FF +5.2 ps (run r48). The flow and sign-off differ by
  several ps in either direction: sign-off read the worst setup path 5.2 ps worse than the flow in
  run r43 and 7.1 ps better in runs r46 and r48, so the flow's own slack is not a safe guide below
  about 10 ps. A setup margin of 11 ps in the ECO stage's repair made the flow's worst path worse, not
  better (run r43), and one of 8 ps gained 1.1 ps in the flow (run r46, not taken).
- A small change of the RTL moves the whole layout. The drain and walk step corrections gave a tree
  13.6 ps wider than r41's and 1,865 more hold buffers (run r43), and removing the drain register's
  reset term gave one 11.3 ps wider again (run r46).
- `make scan-enable` reads hold from `scan_en` at FF on the ECO database at -2.1 ps at
  `spare_c7_flop3/SE` (run r48; -4.9 ps in run r46), where sign-off's hold check of shift mode reads
  no miss. The cause of the difference was not traced.
- In scan shift every scan flop is now a port register, since `scan_en` is timed, so the port register
  spread goal there measures the whole tree about its mean.
- The ECO stage may still put a delay cell in front of an ungated leaf a whole cell early, on every
  edge, although the plan puts delay on gated branches only. Five leaves had one in run r41; since
  the leaves are sized, none has on the current layout (run r48).
- The clock stage balances on the placement estimate, which can differ from the routed wires by 20
  ps or more. A gate moved up a level of the tree there made the skew worse once routed in run r39,
  and the leaf sizes are therefore chosen again in the ECO stage. Gate moves and dropped buffers are
  not revisited on the extracted wires.
- The leaf sizing chose BUFx3 for early leaves, and the clock pins' slew at TT rose from 31.8 ps to
  59.7 ps against sign-off's 60 ps (run r48). The leaf sizes are not bounded by slew, so a later
  layout can exceed that limit.
- The late end of the skew is the leaves of intake slot 0 and the context group of lane 4 (run r48).
  The leaf sizing leaves a late leaf alone where a new size would take setup slack at its registers
  below the margin. Without that check the lane network's worst path fell to -14.8 ps in the flow.
- The structure SRAM 0's read data runs 200 um to the walker's read multiplexer, and the detailed
  router often takes some of these nets in short pieces with many vias (runs r37, r43, r45). Routing
  them again after each detailed route brought run r45's -88.9 ps back to a met layout (run r46), but
  some rerouted nets still carry up to four times the median vias per micron.
- The ECO stage's delay cells are BUFx2, which scale by 0.43 from SS to FF where the tree scales by
  0.54, and the `cfg_clk` delay chain is made of them too: the `cfg_clk` registers come 2.5 ps ahead
  of the core mean at SS and 17 ps at FF (flow's extraction, run r39).
- The lane network's peak (70.5% in run r48) depends on how the cells settle after placement. One trial reached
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
  RTL rests 26 of 52,780 compare points on 20,000 random cycles rather than a proof (run r48).
- The wrapper proof holds for the project's simulation models of the macros, which were not checked
  against the macros' own views.
- The timing models were checked against the block only at the slew and load of the constraints. They
  read up to 9.8 ps less slack than the block on some ports (run r43), and the reset pins' setup
  arcs cannot carry the block's latency-free bound (see the integration notes).
- The LEF and pin lists were compared with those of 2.1 by hand (runs r40 and r41), and those of run
  r43 with those of commit bb8eb94's layout and those of runs r46, r47 and r48 with r43's, byte for
  byte; no check in the build compares them with an earlier release.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs three strands side by side: `signoff run signoff/smu.toml --only lock,design,bench,coverage`
and then the mutant check; the model's tests, the engine unit benches, the formal proof of the prefix
adder, the four-state reset check and the bench from random starts; and the flow through placement, the equivalence proof of
the placed netlist against the RTL, `signoff run --early` on the placed design, and the floorplan and
scan check.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the constants package and the bench cases from the reference model |
| `make model` | runs the Murphi models of the update ordering (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow stages, each saved as a database and DEF under `build/smu/` |
| `make route`, `make eco`, `make slew`, `make final` | routing, the timing ECO on the routed database, the slew and hold ECO on the routed wires, then fill and the merged GDS under `build/smu/final/` |
| `make handoff` | the final layout and every hand-off view under `build/smu/views/` (`make views` writes the views of the latest stage) |
| `make signoff` | the whole sign-off of the routed block, then `make own-checks`, the views and `make check-views` (`-D build=FOLDER` on `signoff run` judges a layout built in another folder) |
| `make check-views` | the LEF, the timing models, the scan chain description and the spare cell inventory against the final layout and the shift simulation |
| `make hold-buffers` | the ECO stage's hold buffers by path class, into `build/smu/reports/eco/` |
| `make slack-classes CLASSES_STAGE=global` | setup endpoints below zero at SS by class, with the worst path of each, on a saved placement |
| `make path-slack` | setup slack of the east ready and valid inputs and of the lane network's adder stages on the ECO database |
| `make scan-enable` | the worst setup and hold paths from `scan_en` in scan shift at SS and FF on the ECO database |
| `make unit-engine` | the node port's unit bench (also from random starts) and the engine bench on every case, with CLEAR_STATS pulsed inside walks |
| `make gate-enables GATES_STAGE=clock` | setup slack at SS of every clock gate enable on a saved stage (clock or eco), worst first |
| `make clock-latency LATENCY_STAGE=eco` | clock arrival of every clock sink at SS, TT and FF and the latency of each clock gate's group |
| `make add-mod-proof` | the formal proof of the prefix add_mod against the two-adder form |
| `make stage-power STAGE=clock ACTIVITY=FILE` | a stage's power at the workload activity of a sign-off run, to judge a change before routing |
| `make check-targets` | the SLVT, lane network density and overflow targets, the hold buffer count and the spare cells on the routed layout |
| `make wrapper-equiv` | proves each SRAM wrapper against its release 1.0 wrapper with the macro model built in |
| `make picture` | draws the routed layout into `runs/layout.png` |
| `make xcheck` | four-state check that no control output is unknown after reset, and that `scan_out` stays tied low |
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
