# Sweetgrass-SMU

Sweetgrass-SMU is the sparse Merkle state updater of a zk-rollup prover, hardened as one flat ASAP7
block (`smu`) at core_clk 1.125 GHz (889 ps, closed at SS, 0.63 V, 100 C). It keeps a batch's working
set of trie nodes in eight SRAM macros, applies 64-bit key and value updates in arrival order with two
updates in flight, rehashes each changed path with Poseidon2 over the Mersenne-31 field, and returns
the new root digest after every update. The DMA engine on the east edge fills the working set before a
batch and drains the changed nodes after it; software drives the batch through AXI4-Lite registers.

![Routed layout of release 1.3, with the 56 changed nets drawn alone over the cells](runs/layout_eco1.png)

The specification is in `doc/` (start with `doc/spec.rst` and `doc/interface.rst`), the review table
in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Targets and measured results

Release 1.3 (`VERSION`, release notes in `doc/release_notes.rst`) is release 1.2 with bit 2, FULL, in
IRQ_ENABLE and IRQ_STATUS, made as a metal-only change on 32 of the 1.2 spare cells (specification,
section Release 1.3: the FULL interrupt). Every cell, its place, the clock trees, the pins, the
outline and the power layers are those of 1.2, and only the wiring of 56 nets on V1 and M2 to M7
changed. The change has its own sign-off configuration, `signoff/smu_eco1.toml`. Figures are from
run r25, `make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean checkout of the release commit
f09c491 with an empty build folder, which rebuilt 1.2 byte for byte as in run r22, then the change.
The change's sign-off ended in SIGNOFF PASS with the release bars, 30 checks passed, among them lock, frozen, goals and record (held to run r24's figures in `runs/signoff.csv`). The 1.2 sign-off ran out of memory beside it and was stopped by the kernel; run again alone on the same build with the release bars, it ended in SIGNOFF PASS. The own checks and the view checks passed on both layouts. Records are in `runs/`. The block is flat, so there is no partition, and no flat timing across
a hierarchy to run. Releases 1.0 (commit a6dc53b), 1.1 (commit d74975c) and 1.2 (commit b4d4fdb)
still build from their own checkouts.

| Item | Target | Measured (1.3, run r25) | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 889 ps | setup WNS +27.3 ps, TNS 0, both modes, extracted | sign-off |
| Hold, every corner | met | +10.4 ps at FF, +15.9 ps at TT, +26.2 ps at SS (1.2: +8.9 ps at FF), both modes | sign-off |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained and met at every corner | sign-off |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained and met at every corner | sign-off |
| Starting utilization | 46% | 45.9%; outline fixed at RTL freeze, die 194.40 x 308.88 um (60,046 um2 against the goal of 60,050) | sign-off goals |
| SLVT | at most 28% of cells | 16.0% of the placed cells | target check |
| Lane network region | peak density 75%, no global-routing overflow | 72.4% peak, no gcell over capacity | target check |
| Static IR drop | 3% per rail | 1.95% on VSS, 1.43% on VDD (an estimate: SRAM power from fixed figures) | sign-off |
| Power at the sustained workload | at most 88.0 mW (release 1.1 goal) | 74.9 mW at TT (an estimate: typical-only SRAM views); 1.2: 74.9 mW, 1.1: 78.5 mW, 1.0: 102.0 mW | sign-off goals |
| DRC and LVS | clean | 0 DRC violations, 0 shorts and 0 of 140,679 nets open | sign-off |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06 | bench, workload run |
| East pins | routed order matches the list | all 871 pins in the listed order in the routed DEF and the LEF | floorplan and view checks |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | sign-off |
| Cells | about 50,000 (estimate) | 130,905 placed, as in 1.2; the patched RTL synthesizes to 110,588 cells (1.2: 110,167) | sign-off |
| Spare cells (release 1.2) | a cluster within 25 um of every register, tied off, clocked, on the chains | 68 clusters, 1,292 cells, 205.2 um2; farthest register 22.5 um; 32 used by 1.3 and held to `eco/spares_used.txt`, the rest tied | target check, floorplan and scan check |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; nets rerouted at most the 56 that the specification lists | 0, 0, 0, 0; 56 nets rerouted | sign-off frozen check and goals |

## Status

The block is released as 1.3 (commit f09c491, run r25): the change's configuration `signoff/smu_eco1.toml` and the 1.2 configuration `signoff/smu.toml` both ended in SIGNOFF PASS on that build, and nothing is pending. Release 1.3 is a metal-only change on the 1.2 layout, so the RTL, scripts, locked limits and bench of 1.2 stay as they are, and the change lives in `eco/` as patches and scripts. RTL freeze holds since run r07. `make signoff` on main now runs the two sign-offs one after the other (release notes, Release 1.3).

Closed:

- release 1.3's metal-only change (`eco/`): the RTL and bench patches, applied to copies in
  `build/smu_eco1/src`; the rewiring script on the final 1.2 database; the route of the changed nets
  alone with every other net held; the change's sign-off configuration with its [frozen] table and
  goals; the own checks and the hand-off views of its layout (`make eco-own-checks`,
  `make eco-views`), with the used spares held to `eco/spares_used.txt`; and the review table's
  findings EC1 to EC5 (section Metal-only change review);
- the specification, interface, review table, integration notes and release notes (`doc/`), with
  the ordering rules model-checked in Murphi (`model/murphi/`, `make model`);
- the reference model and the bench cases it writes (`model/`, `tests/cases/`);
- the RTL of every unit at full size, with `SBOX_UNITS` = 2 (`doc/spec.rst`, Sizing), frozen;
- the self-checking bench with coverage (the unreached points are unreachable, see `doc/spec.rst`,
  Coverage), mutants (29 of 30 and 20 of 20 caught), gate-level simulation, runs from random starts
  and the clock gate check;
- constraints for the functional and scan shift modes, and the flow from synthesis through the routed
  ECO to the merged GDS (`make final`), with the scan chains stitched in clock tree order;
- the spare cell clusters, placed after global placement, tied off, clocked through their own closed
  clock gates and on the scan chains, with the [frozen] table that a metal-only change on them will
  carry (specification, section Metal-only changes; review table, section Spare cell review);
- the whole sign-off of the routed block in both modes at SS, TT and FF (`make signoff`);
- the project's own checks on the routed layout (`make own-checks`): the four-state reset check on
  the RTL and the routed netlist, the random-start runs, the clock gate check, the scan shift through
  all 16 chains, the floorplan, pin-order and scan check (spare flops on the right chains, core chains
  balanced), and the target check (SLVT share, lane network density and global-routing overflow, and
  the spare cells' count, reach, tie-off and wiring);
- the hand-off views (`make handoff`), among them the spare cell inventory, and their check against
  the layout (`make check-views`);
- the power breakdown at the workload (run r13, `scripts/power_breakdown.py`) and the SRAM clock
  gates that it led to (runs r14 to r16);
- the proof of each 1.1 SRAM wrapper against its 1.0 wrapper with the macro models built in
  (`make wrapper-equiv`, run r17).

Not taken, with their figures from the breakdown (release notes, Release 1.1): clock gates for the
7,467 ungated registers that load in under 5% of cycles, finer sequencer gates, datapath isolation and
a change of threshold flavour.

The block carries 3,287 hold buffers (run r22 layout, `make hold-buffers`): 1,560 at ports, 1,291
on functional paths in one clock, 183 between the clocks, 217 at SRAM inputs and 36 on scan shift
paths.

The SDC sets no clock-path slew limit, so the target check has no clock-pin slew to hold; sign-off's
clock check holds the clock pins to 60 ps at TT (34.4 ps).

Known weaknesses, found by the bench, the mutant runs, sign-off's notes, the project's own checks,
the layout trials or by reading the design:

- The intake's and node port's spare clusters stand at the centroid of their registers, inside the
  permutation core's fence, and not by the east edge as the plan put them. The east column's spares
  are the grid's column f and five fill clusters. Two trials that moved them (runs r19 and r20)
  failed the lane network's density target.
- A spare cluster in the lane network leaves its 5.4 um bin about 10 points above its neighbours, and
  the peak there ranged from 70.0% to 87.1% over the layouts of runs r18 to r22. The release layout
  has 72.4%.
- The constraints time the spare clock gates as open, so a metal-only change that puts a spare gate's
  enable on a real signal must take that gate out of the case analysis. Release 1.3 opens its two
  gates on the high net, so it needs no such overlay, and none has been written or run.
- The core spare flops all fill the end of chain 14, and only the first cluster there (`hazard`, in
  the middle of the block) could be used without relinking scan nets in metal. Its wires to the
  result register, the bridge and the register block needed five spare buffers as repeaters to meet
  the slew limit (run r24).
- Sign-off's DRC deck checked 124 of the 620 windows, which held route points of 8 of the 56 changed
  nets (155 of 2,559 points, run r25). The rest of the changed wiring rests on the router's own check,
  which found no violation.
- Sign-off holds the bench to twelve runs, so the FULL test runs inside the register test
  (`+test=regs`) of the change's bench, after both resets again.
- Of 32 mutants planted in the FULL logic and run against the change's bench, 31 were caught. The
  one left clears `full_pending` on a cfg reset, which the specification leaves free (an event
  during a cfg reset may be lost).
- The view check's stand-alone timer finds no path from a spare flop, whose clock gate has only
  constant inputs, so the scan outputs that spare flops drive (chain 14 and the cfg chain) are
  checked for an arc in the model only, and their slacks are not compared.
- A clock gate held open changes power only, so sign-off's mutant runs, which strip assertions and
  let the bench see only the ports, still count the S-box gate's mutant as a survivor (29 of 30).
  The clock gate check (`make gate-check`) catches it, and catches an SRAM gate held open too.
- Earlier revisions of the bench gave between 135.0 and 136.8 cycles per compression in Verilator
  with unrelated edits to the bench text. At this revision the builds tried all gave 135.06, and no
  race was found in the bench or the ICG model, so the cause is not known and the spread may come
  back.
- The spares raised the hold buffers from 2,146 to 3,287, most of them at the east and AXI inputs
  and on functional paths, through the extra repair on the global route (release notes, Release 1.2).
- Setup at SS holds +27.3 ps of margin, on the lane sum of the partial round inside the lane network
  (1.1: +17.2 ps on the `drain_ready` input and +18.4 ps on the loop into a context register). The loop's stages share one budget, so the tree can only move slack
  between them; a deeper margin needs another pipeline stage in the frozen RTL.
- The SRAM Liberty views are typical only, so their timing carries a 10% derate, and the power and
  IR figures that rest on them are estimates. The IR figures also rest on the bump array that the
  integration notes require of the chip (43.2 um pitch, 16 um pads).
- Sign-off's DRC deck ran on 124 of the die's 620 windows, and its comparison of the netlist with the
  RTL rests 33 of 52,756 compare points on random cycles rather than a proof.
- The wrapper proof holds for the project's simulation models of the macros, which were not checked
  against the macros' own views.
- The timing models were checked against the block only at the slew and load of the constraints. They
  read up to 9.8 ps less slack than the block on some AXI inputs (run r22), and the reset pins' setup arcs
  cannot carry the block's latency-free bound (see the integration notes).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's tests, `signoff run signoff/smu.toml --only lock,design,bench,coverage`, the mutant check,
the four-state reset check, the bench from random starts, the flow through placement, the equivalence
proof of the placed netlist against the RTL, `signoff run --early` on the placed design, and the
floorplan and scan check.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the constants package and the bench cases from the reference model |
| `make model` | runs the Murphi models of the update ordering (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow stages, each saved as a database and DEF under `build/smu/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, then fill and the merged GDS under `build/smu/final/` |
| `make handoff` | the final layout and every hand-off view under `build/smu/views/` (`make views` writes the views of the latest stage) |
| `make signoff` | the whole sign-off of the routed block, then `make own-checks`, the views and `make check-views` |
| `make check-views` | the LEF, the timing models, the scan chain description and the spare cell inventory against the final layout and the shift simulation |
| `make hold-buffers` | the ECO stage's hold buffers by path class, into `build/smu/reports/eco/` |
| `make stage-power STAGE=clock ACTIVITY=FILE` | a stage's power at the workload activity of a sign-off run, to judge a change before routing |
| `make check-targets` | the SLVT, lane network density and overflow targets and the spare cells on the routed layout |
| `make wrapper-equiv` | proves each SRAM wrapper against its release 1.0 wrapper with the macro model built in |
| `make picture` | draws the routed layout into `runs/layout.png` |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make random-start` | the bench's register, crossing and core reset tests on the RTL from random starts |
| `make gate-check` | the S-box, context and sequencer clock gates closed once the core is quiet, and each SRAM clock gate closed in cycles without a read or write |
| `make scan-shift` | shift simulation through every scan chain of the placed netlist |
| `make function`, `make mutants` | the sign-off checks that need only the sources |

`build/` is best made a link to a folder outside the checkout (for example under `/var/cache`), so that
CI and a release run start empty. A stage is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (version 1.6 or later), which is the block's
sign-off: only its SIGNOFF PASS counts as signed off. It also uses the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with their versions and the step each
one runs, and OpenROAD with its timer `sta`, Verilator, Python 3.11 with pytest, and rumur for the Murphi
models.
