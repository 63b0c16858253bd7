# Sweetgrass-SMU

Sweetgrass-SMU is the sparse Merkle state updater of a zk-rollup prover, hardened as one flat ASAP7
block (`smu`) at core_clk 1.125 GHz (889 ps, closed at SS, 0.63 V, 100 C). It keeps a batch's working
set of trie nodes in eight SRAM macros, applies 64-bit key and value updates in arrival order with two
updates in flight, rehashes each changed path with Poseidon2 over the Mersenne-31 field, and returns
the new root digest after every update. The DMA engine on the east edge fills the working set before a
batch and drains the changed nodes after it; software drives the batch through AXI4-Lite registers.

![Placed layout](runs/layout.png)

The specification is in `doc/` (start with `doc/spec.rst` and `doc/interface.rst`), the review table
in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

## Targets and measured results

Figures are from commit d16fc63: the bench as sign-off runs it, and run r03 (`make ci clock` on a
clean clone, records in `runs/`). Timing is from placement and the clock trees with estimated wires;
the block is not yet routed, extracted or signed off.

| Item | Target | Measured | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 889 ps | setup WNS +17.5 ps, TNS 0 after the clock trees | r03 |
| Hold at FF | met | +5.4 ps after the clock trees (SS +20.7 ps) | r03 |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained; no failing port path | r03 |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained; no failing port path | r03 |
| Starting utilization | 46% | 46.0% (core 190.08 x 304.56 um) | r03 |
| SLVT | at most 28% of cells | 11.6% | r03 |
| Lane network region | peak density 75%, no global-routing overflow | 65.7% peak in the permutation region; not routed | r03 |
| Static IR drop | 3% per rail | not run | |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06 | bench, workload run |
| East pins | routed order matches the list | placed in the listed order; not routed | r03 |
| Cells | about 50,000 (estimate) | 110,470 synthesized, 129,269 after the clock trees | r03 |

## Status

Closed, as of commit d16fc63 and later documents:

- the specification, interface, review table and integration notes (`doc/`), with the ordering rules
  model-checked in Murphi (`model/murphi/`, `make model`);
- the reference model and the bench cases it writes (`model/`, `tests/cases/`);
- the RTL of every unit at full size, with `SBOX_UNITS` = 2 (`doc/spec.rst`, Sizing);
- the self-checking bench: eleven runs pass on the RTL, and the mutant bars pass (26 of 30 and
  17 of 20 caught);
- constraints for the functional and scan shift modes, and the flow through placement and the
  clock trees, with the placed netlist proved equal to the RTL and the early sign-off passing.

Open:

- routing, GDS, extraction and the whole `signoff run` in both modes (timing at every corner with
  parasitics, power, IR drop, DRC and LVS); nothing here is signed off;
- the hand-off views (`make views` is not written yet), RTL freeze and the fixed outline, and
  coverage in CI;
- the cell count is more than twice the plan's estimate (see `runs/r02_first_placement.rst`).

Known weaknesses, found by the bench, the mutant runs or by reading the design:

- In Verilator the workload figure moves between 135.0 and 136.8 cycles with unrelated changes to the
  bench's text, which points to a race between flops on gated and ungated clocks in that simulator
  at the ICG cell model. Every result stayed correct, and the four-state simulator always gives
  135.0.
- Mutant survivors: two clock-gate enables (power only), the top address bit of slot 1's path stack
  (needs a path of more than 32 records on slot 1), the allocator's bit for node 92, the partial-round
  gap counter's saturation, the drain's dirty-any flag and one full-round issue flag.
- Some assertions in the sequencers and scoreboard are checked whenever the synchronized reset is
  low, so from a random start they can fire before the first reset has acted.
- About 3,000 hold buffers go in at FF after the clock trees, most of them on scan paths, because the
  chains are stitched before the trees exist.
- The SRAM Liberty views are typical only, so their timing carries a 10% derate, and any power or
  IR figure that rests on them will be an estimate.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the model's tests, `signoff run signoff/smu.toml --only lock,design,bench`, the mutant check,
the four-state reset check, the flow through placement, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed design, and the floorplan and scan check.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the constants package and the bench cases from the reference model |
| `make model` | runs the Murphi models of the update ordering (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow stages, each saved as a database and DEF under `build/smu/` |
| `make picture` | draws the latest stage into `runs/layout.png` |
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
