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

# Power from the sustained workload. IR-drop feed points are the bumps of a 43.2 um array over the
# block, VDD and VSS alternating, each on the nearest M9 strap of its net (the chip sets the real
# pitch); the two lines below are written by scripts/ir_sources.py from the final DEF.
[power]
workload = "test=workload"
sources.VDD = [["M9", 9.68, 21.6], ["M9", 9.68, 108.0], ["M9", 9.68, 194.4], ["M9", 9.68, 280.8], ["M9", 52.88, 64.8], ["M9", 52.88, 151.2], ["M9", 52.88, 237.6], ["M9", 96.08, 21.6], ["M9", 96.08, 108.0], ["M9", 96.08, 194.4], ["M9", 96.08, 280.8], ["M9", 139.28, 64.8], ["M9", 139.28, 151.2], ["M9", 139.28, 237.6], ["M9", 182.48, 21.6], ["M9", 182.48, 108.0], ["M9", 182.48, 194.4], ["M9", 182.48, 280.8]]
sources.VSS = [["M9", 6.48, 64.8], ["M9", 6.48, 151.2], ["M9", 6.48, 237.6], ["M9", 49.68, 21.6], ["M9", 49.68, 108.0], ["M9", 49.68, 194.4], ["M9", 49.68, 280.8], ["M9", 92.88, 64.8], ["M9", 92.88, 151.2], ["M9", 92.88, 237.6], ["M9", 136.08, 21.6], ["M9", 136.08, 108.0], ["M9", 136.08, 194.4], ["M9", 136.08, 280.8], ["M9", 179.28, 64.8], ["M9", 179.28, 151.2], ["M9", 179.28, 237.6]]

# Each reset pin enters only its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted and released at any time and pass two plain flops in their own domain"

# AXI4-Lite inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "protection is not used, byte addresses are word aligned, and no register holds bits above 8 (ROOT_INDEX is the widest writable field)"

# Every AXI4-Lite response is OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every access with OKAY, unmapped addresses included"
