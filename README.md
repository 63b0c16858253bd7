# Sweetgrass-SMU

Sweetgrass-SMU is the sparse Merkle state updater of a zk-rollup prover, hardened as one flat ASAP7
block (`smu`) at core_clk 1.125 GHz (889 ps, closed at SS, 0.63 V, 100 C). It keeps a batch's working
set of trie nodes in eight SRAM macros, applies 64-bit key and value updates in arrival order with two
updates in flight, rehashes each changed path with Poseidon2 over the Mersenne-31 field, and returns
the new root digest after every update. The DMA engine on the east edge fills the working set before a
batch and drains the changed nodes after it; software drives the batch through AXI4-Lite registers.

![Routed layout](runs/layout.png)

The specification is in `doc/` (start with `doc/spec.rst` and `doc/interface.rst`), the review table
in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Targets and measured results

Figures are from the bench as sign-off runs it and from run r07: the project's build of commit
91235fc through the routed ECO and the merged GDS, and the whole `signoff run` on that layout, which
ended in SIGNOFF PASS (records in `runs/`, figures in `runs/signoff.csv`). The block is flat, so there
is no partition, and no flat timing across a hierarchy to run.

| Item | Target | Measured | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 889 ps | setup WNS +15.3 ps, TNS 0, both modes, extracted | r07 sign-off |
| Hold, every corner | met | +7.1 ps at FF, +16.5 ps at TT, +27.8 ps at SS, both modes | r07 sign-off |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained and met at every corner | r07 sign-off |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained and met at every corner | r07 sign-off |
| Starting utilization | 46% | 45.9%; outline fixed at RTL freeze, core 190.08 x 304.56 um | r07 |
| SLVT | at most 28% of cells | 13.5% of the routed cells | r07, target check |
| Lane network region | peak density 75%, no global-routing overflow | 63.1% peak, no gcell over capacity | r07, target check |
| Static IR drop | 3% per rail | 1.98% on VSS, 1.81% on VDD at 101.6 mW (an estimate: SRAM power from fixed figures) | r07 sign-off |
| DRC and LVS | clean | 0 DRC violations, 0 shorts and 0 opens | r07 sign-off |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06 | bench, workload run |
| East pins | routed order matches the list | the routed DEF holds all 871 pins in the listed order | r07, floorplan check |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | r07 sign-off |
| Cells | about 50,000 (estimate) | 109,986 synthesized, 131,597 routed | r07 |

## Status

The block is signed off: `signoff run signoff/smu.toml` on the layout of commit 91235fc ended in
SIGNOFF PASS (run r07), and nothing is pending. RTL freeze is declared from that commit on: the
outline is fixed, an RTL change needs a reason from a report, a review or a failing test, and CI
runs the coverage check on every landing.

Closed:

- the specification, interface, review table and integration notes (`doc/`), with the ordering rules
  model-checked in Murphi (`model/murphi/`, `make model`);
- the reference model and the bench cases it writes (`model/`, `tests/cases/`);
- the RTL of every unit at full size, with `SBOX_UNITS` = 2 (`doc/spec.rst`, Sizing), frozen;
- the self-checking bench (twelve runs) with coverage (the five unreached points are unreachable, see
  `doc/spec.rst`, Coverage), mutants (29 of 30 and 20 of 20 caught) and gate-level simulation;
- constraints for the functional and scan shift modes, and the flow from synthesis through the routed
  ECO to the merged GDS (`make final`);
- the whole sign-off of the routed block in both modes at SS, TT and FF (`make signoff`);
- the project's own checks on the routed layout (`make own-checks`): the four-state reset check on
  the RTL and the routed netlist, the scan shift through all 16 chains, the floorplan, pin-order and
  scan check, and the target check (SLVT share, lane network density and global-routing overflow);
- the hand-off views (`make views`).

The SDC sets no clock-path slew limit, so the target check has no clock-pin slew to hold; sign-off's
clock check holds the clock pins to 60 ps at TT (30.6 ps in r07).

Known weaknesses, found by the bench, the mutant runs, sign-off's notes or by reading the design:

- In Verilator the workload figure moves between 135.0 and 136.8 cycles with unrelated changes to the
  bench's text, which points to a race between flops on gated and ungated clocks in that simulator
  at the ICG cell model. Every result stayed correct, and the four-state simulator always gives
  135.0.
- One surviving mutant keeps a clock gate of an S-box unit open, which changes power only.
- Some assertions in the sequencers and scoreboard are checked whenever the synchronized reset is
  low, so from a random start they can fire before the first reset has acted.
- About 6,500 hold buffers go in, most of them on scan shift paths at FF, because the chains are
  stitched by location before the clock trees exist; the routed ECO alone adds 1,129.
- The SRAM Liberty views are typical only, so their timing carries a 10% derate, and the power and
  IR figures that rest on them are estimates. The IR figures also rest on an assumed bump array
  (43.2 um pitch, 16 um pads) until the chip sets it.
- Sign-off's DRC deck ran on 124 of the die's 620 windows, and its comparison of the netlist with the
  RTL rests 33 of 52,748 compare points on 20,000 random cycles rather than a proof.
- Setup at SS holds 15 ps of margin on the loop between the lane network and the contexts.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's tests, `signoff run signoff/smu.toml --only lock,design,bench,coverage`, the mutant check,
the four-state reset check, the flow through placement, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed design, and the floorplan and scan check.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the constants package and the bench cases from the reference model |
| `make model` | runs the Murphi models of the update ordering (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow stages, each saved as a database and DEF under `build/smu/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, then fill and the merged GDS under `build/smu/final/` |
| `make views` | the hand-off views under `build/smu/views/` |
| `make signoff` | the whole sign-off of the routed block, then `make own-checks` |
| `make check-targets` | the SLVT, lane network density and overflow targets on the routed layout |
| `make picture` | draws the routed layout into `runs/layout.png` |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make scan-shift` | shift simulation through every scan chain of the placed netlist |
| `make function`, `make mutants` | the sign-off checks that need only the sources |

`build/` is best made a link to a folder outside the checkout (for example under `/var/cache`), so that
CI and a release run start empty. A stage is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (version 1.6 or later), which is the block's
sign-off: only its SIGNOFF PASS counts as signed off. It also uses the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with their versions and the step each
one runs, and OpenROAD, Verilator, Python 3.11 with pytest, and rumur for the Murphi models.
