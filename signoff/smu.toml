# Sign-off configuration of the block smu
include = "signoff/smu.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/smu/synth/smu.v"
def = "build/smu/final/smu.def"
gds = "build/smu/final/smu.gds"

# Macros: platform views, the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Power from the sustained workload
[power]
workload = "test=workload"

# Each reset pin enters only its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted and released at any time and pass two plain flops in their own domain"
