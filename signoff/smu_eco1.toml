# Sign-off configuration of release 1.3: the FULL interrupt made in metal only on the spare cells of
# the routed release 1.2 layout
include = ["signoff/smu.limits.toml", "signoff/smu.common.toml"]
name = "smu_eco1"
design = "build/smu_eco1/src/design.json"

[files]
synth = "build/smu_eco1/synth/smu.v"
def = "build/smu_eco1/final/smu.def"
gds = "build/smu_eco1/final/smu.gds"

# Every cell, its place, the clock trees, the pins and the outline of release 1.2 stay, and so do
# the power layers; only the signal wiring on M1 to M7 changes
[frozen]
start = "build/smu/final/smu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only change of release 1.2"

# Power at the sustained workload, TT, as for release 1.2
[[goal]]
figure = "power_mw"
max = 88.0

# The change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose wiring changes, as listed in the specification (Metal-only changes)
[[goal]]
figure = "nets_rerouted"
max = 56
