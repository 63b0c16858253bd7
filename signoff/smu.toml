# Sign-off configuration of the block smu
include = ["signoff/smu.limits.toml", "signoff/smu.common.toml"]
design = "design.json"

[files]
synth = "build/smu/synth/smu.v"
def = "build/smu/final/smu.def"
gds = "build/smu/final/smu.gds"

# Power at the sustained workload, TT: release 1.0 drew 102.0 mW, and release 1.1 takes at least
# 14 mW out of it
[[goal]]
figure = "power_mw"
max = 88.0
