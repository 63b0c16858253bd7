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

Figures are from the bench as sign-off runs it and from run r04, the project's build of commit
299f976 through detailed routing and the merged GDS (records in `runs/`). Routed timing is the flow's
own extraction. Run r05 is the first whole `signoff run` on that layout; its misses are listed in
`signoff/pending`, so the block is not signed off.

| Item | Target | Measured | From |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 889 ps | setup WNS +17.2 ps, TNS 0, routed and extracted | r04 |
| Hold at FF | met | +3.8 ps routed (SS +7.8 ps) | r04 |
| Setup / hold uncertainty | 27 / 8 ps | in both modes' constraints, plus 30 ps of pin skew between the clocks | `constraints/` |
| East streams, input and output delay | 360 ps | constrained; no failing port path | r04 |
| AXI4-Lite, input and output delay | 890 ps on cfg_clk | constrained; no failing port path | r04 |
| Starting utilization | 46% | 46.0% (core 190.08 x 304.56 um) | r04 |
| SLVT | at most 28% of cells | 11.6% after the clock trees | r04 |
| Lane network region | peak density 75%, no global-routing overflow | 61.7% peak in the region; 1 gcell edge one track over after repair (missed) | r04 |
| Static IR drop | 3% per rail | 17.23% on VDD at 98.5 mW (missed; an estimate, SRAM power from fixed figures) | r05 |
| Walk step | at most 4 cycles | 4 | bench |
| Partial round, lane 0 to lane 0 | at most 11 cycles | 9 | bench |
| Cycles per node compression | at most 140 | 135.06 | bench, workload run |
| East pins | routed order matches the list | the routed DEF holds all 871 pins in the listed order (floorplan check on the final DEF) | r04 |
| Router violations | none | 0, and sign-off's routing and DRC checks pass | r04, r05 |
| Setup and hold, sign-off | every mode and corner | setup +29 ps, hold +1.9 ps, extracted | r05 |
| Cells | about 50,000 (estimate) | 110,470 synthesized, 131,812 routed | r04 |

## Status

The block is routed and has had one whole sign-off run; it is not signed off. As of commit 9193a42:

Closed:

- the specification, interface, review table and integration notes (`doc/`), with the ordering rules
  model-checked in Murphi (`model/murphi/`, `make model`);
- the reference model and the bench cases it writes (`model/`, `tests/cases/`);
- the RTL of every unit at full size, with `SBOX_UNITS` = 2 (`doc/spec.rst`, Sizing);
- the self-checking bench (twelve runs) with coverage, mutants (29 of 30 and 20 of 20 caught) and
  gate-level simulation passing in sign-off;
- constraints for the functional and scan shift modes, and the flow from synthesis to the merged GDS
  (`make final`), with setup and hold met at SS and FF in both modes on extracted parasitics, no
  router violation, DRC passing, and the placed netlist proved equal to the RTL;
- the project's own checks on the routed layout (`make own-checks`): the four-state reset check on
  the RTL and the routed netlist, the scan shift through all 16 chains, and the floorplan, pin-order
  and scan check;
- the hand-off views (`make views`).

Open, each in `signoff/pending` with its figure:

- static IR drop of 17.23% on VDD against 3%: the power grid needs wider or denser straps;
- the core reset's synchronizer copies, which the crossing check rejects (see `runs/r05_first_signoff.rst`);
- one gcell edge of global-routing overflow in the lane network region after repair.

Also open: RTL freeze and the fixed outline, coverage in CI, and a whole sign-off run after the fill
fix of commit 9193a42 (LVS, DRC and routing pass on the rebuilt layout). The cell count is more than
twice the plan's estimate (see `runs/r02_first_placement.rst`).

Known weaknesses, found by the bench, the mutant runs or by reading the design:

- In Verilator the workload figure moves between 135.0 and 136.8 cycles with unrelated changes to the
  bench's text, which points to a race between flops on gated and ungated clocks in that simulator
  at the ICG cell model. Every result stayed correct, and the four-state simulator always gives
  135.0.
- One surviving mutant keeps a clock gate of an S-box unit open, which changes power only.
- Some assertions in the sequencers and scoreboard are checked whenever the synchronized reset is
  low, so from a random start they can fire before the first reset has acted.
- About 2,000 hold buffers go in at FF, most of them on scan paths, because the chains are stitched
  before the clock trees exist.
- The SRAM Liberty views are typical only, so their timing carries a 10% derate, and the power and
  IR figures that rest on them are estimates.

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
| `make route`, `make final` | routing, then fill and the merged GDS under `build/smu/final/` |
| `make views` | the hand-off views under `build/smu/views/` |
| `make signoff` | the whole sign-off of the routed block, then `make own-checks` |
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
