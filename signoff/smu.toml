# Sign-off configuration of the block smu
include = "signoff/smu.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The build folder of make's BUILD; -D build=FOLDER judges another layout of the same sources
[vars]
build = "build/smu"

[files]
synth = "$build/synth/smu.v"
def = "$build/final/smu.def"
gds = "$build/final/smu.gds"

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
reason = "scan flops are swapped after the floorplan, chained by location after global placement and chained again in clock tree order after the trees are built"

# Power from the sustained workload. IR-drop feed points are the bumps of a 43.2 um array over the
# block, VDD and VSS alternating, each with a 16 um pad that joins the M9 straps of its net under it
# (the chip sets the real pitch); the two lines below are written by scripts/ir_sources.py from the
# final DEF.
[power]
workload = "test=workload"
sources.VDD = [["M9", 17.26, 16.8], ["M9", 17.26, 20.0], ["M9", 17.26, 23.2], ["M9", 17.26, 26.4], ["M9", 17.26, 103.2], ["M9", 17.26, 106.4], ["M9", 17.26, 109.6], ["M9", 17.26, 112.8], ["M9", 17.26, 189.6], ["M9", 17.26, 192.8], ["M9", 17.26, 196.0], ["M9", 17.26, 199.2], ["M9", 17.26, 276.0], ["M9", 17.26, 279.2], ["M9", 17.26, 282.4], ["M9", 17.26, 285.6], ["M9", 22.66, 16.8], ["M9", 22.66, 20.0], ["M9", 22.66, 23.2], ["M9", 22.66, 26.4], ["M9", 22.66, 103.2], ["M9", 22.66, 106.4], ["M9", 22.66, 109.6], ["M9", 22.66, 112.8], ["M9", 22.66, 189.6], ["M9", 22.66, 192.8], ["M9", 22.66, 196.0], ["M9", 22.66, 199.2], ["M9", 22.66, 276.0], ["M9", 22.66, 279.2], ["M9", 22.66, 282.4], ["M9", 22.66, 285.6], ["M9", 28.06, 16.8], ["M9", 28.06, 20.0], ["M9", 28.06, 23.2], ["M9", 28.06, 26.4], ["M9", 28.06, 103.2], ["M9", 28.06, 106.4], ["M9", 28.06, 109.6], ["M9", 28.06, 112.8], ["M9", 28.06, 189.6], ["M9", 28.06, 192.8], ["M9", 28.06, 196.0], ["M9", 28.06, 199.2], ["M9", 28.06, 276.0], ["M9", 28.06, 279.2], ["M9", 28.06, 282.4], ["M9", 28.06, 285.6], ["M9", 60.46, 60.0], ["M9", 60.46, 63.2], ["M9", 60.46, 66.4], ["M9", 60.46, 69.6], ["M9", 60.46, 146.4], ["M9", 60.46, 149.6], ["M9", 60.46, 152.8], ["M9", 60.46, 156.0], ["M9", 60.46, 232.8], ["M9", 60.46, 236.0], ["M9", 60.46, 239.2], ["M9", 60.46, 242.4], ["M9", 65.86, 60.0], ["M9", 65.86, 63.2], ["M9", 65.86, 66.4], ["M9", 65.86, 69.6], ["M9", 65.86, 146.4], ["M9", 65.86, 149.6], ["M9", 65.86, 152.8], ["M9", 65.86, 156.0], ["M9", 65.86, 232.8], ["M9", 65.86, 236.0], ["M9", 65.86, 239.2], ["M9", 65.86, 242.4], ["M9", 71.26, 60.0], ["M9", 71.26, 63.2], ["M9", 71.26, 66.4], ["M9", 71.26, 69.6], ["M9", 71.26, 146.4], ["M9", 71.26, 149.6], ["M9", 71.26, 152.8], ["M9", 71.26, 156.0], ["M9", 71.26, 232.8], ["M9", 71.26, 236.0], ["M9", 71.26, 239.2], ["M9", 71.26, 242.4], ["M9", 103.66, 16.8], ["M9", 103.66, 20.0], ["M9", 103.66, 23.2], ["M9", 103.66, 26.4], ["M9", 103.66, 103.2], ["M9", 103.66, 106.4], ["M9", 103.66, 109.6], ["M9", 103.66, 112.8], ["M9", 103.66, 189.6], ["M9", 103.66, 192.8], ["M9", 103.66, 196.0], ["M9", 103.66, 199.2], ["M9", 103.66, 276.0], ["M9", 103.66, 279.2], ["M9", 103.66, 282.4], ["M9", 103.66, 285.6], ["M9", 109.06, 16.8], ["M9", 109.06, 20.0], ["M9", 109.06, 23.2], ["M9", 109.06, 26.4], ["M9", 109.06, 103.2], ["M9", 109.06, 106.4], ["M9", 109.06, 109.6], ["M9", 109.06, 112.8], ["M9", 109.06, 189.6], ["M9", 109.06, 192.8], ["M9", 109.06, 196.0], ["M9", 109.06, 199.2], ["M9", 109.06, 276.0], ["M9", 109.06, 279.2], ["M9", 109.06, 282.4], ["M9", 109.06, 285.6], ["M9", 114.46, 16.8], ["M9", 114.46, 20.0], ["M9", 114.46, 23.2], ["M9", 114.46, 26.4], ["M9", 114.46, 103.2], ["M9", 114.46, 106.4], ["M9", 114.46, 109.6], ["M9", 114.46, 112.8], ["M9", 114.46, 189.6], ["M9", 114.46, 192.8], ["M9", 114.46, 196.0], ["M9", 114.46, 199.2], ["M9", 114.46, 276.0], ["M9", 114.46, 279.2], ["M9", 114.46, 282.4], ["M9", 114.46, 285.6], ["M9", 146.86, 60.0], ["M9", 146.86, 63.2], ["M9", 146.86, 66.4], ["M9", 146.86, 69.6], ["M9", 146.86, 146.4], ["M9", 146.86, 149.6], ["M9", 146.86, 152.8], ["M9", 146.86, 156.0], ["M9", 146.86, 232.8], ["M9", 146.86, 236.0], ["M9", 146.86, 239.2], ["M9", 146.86, 242.4], ["M9", 152.26, 60.0], ["M9", 152.26, 63.2], ["M9", 152.26, 66.4], ["M9", 152.26, 69.6], ["M9", 152.26, 146.4], ["M9", 152.26, 149.6], ["M9", 152.26, 152.8], ["M9", 152.26, 156.0], ["M9", 152.26, 232.8], ["M9", 152.26, 236.0], ["M9", 152.26, 239.2], ["M9", 152.26, 242.4], ["M9", 157.66, 60.0], ["M9", 157.66, 63.2], ["M9", 157.66, 66.4], ["M9", 157.66, 69.6], ["M9", 157.66, 146.4], ["M9", 157.66, 149.6], ["M9", 157.66, 152.8], ["M9", 157.66, 156.0], ["M9", 157.66, 232.8], ["M9", 157.66, 236.0], ["M9", 157.66, 239.2], ["M9", 157.66, 242.4], ["M9", 190.06, 16.8], ["M9", 190.06, 20.0], ["M9", 190.06, 23.2], ["M9", 190.06, 26.4], ["M9", 190.06, 103.2], ["M9", 190.06, 106.4], ["M9", 190.06, 109.6], ["M9", 190.06, 112.8], ["M9", 190.06, 189.6], ["M9", 190.06, 192.8], ["M9", 190.06, 196.0], ["M9", 190.06, 199.2], ["M9", 190.06, 276.0], ["M9", 190.06, 279.2], ["M9", 190.06, 282.4], ["M9", 190.06, 285.6]]
sources.VSS = [["M9", 14.56, 60.0], ["M9", 14.56, 63.2], ["M9", 14.56, 66.4], ["M9", 14.56, 69.6], ["M9", 14.56, 146.4], ["M9", 14.56, 149.6], ["M9", 14.56, 152.8], ["M9", 14.56, 156.0], ["M9", 14.56, 232.8], ["M9", 14.56, 236.0], ["M9", 14.56, 239.2], ["M9", 14.56, 242.4], ["M9", 19.96, 60.0], ["M9", 19.96, 63.2], ["M9", 19.96, 66.4], ["M9", 19.96, 69.6], ["M9", 19.96, 146.4], ["M9", 19.96, 149.6], ["M9", 19.96, 152.8], ["M9", 19.96, 156.0], ["M9", 19.96, 232.8], ["M9", 19.96, 236.0], ["M9", 19.96, 239.2], ["M9", 19.96, 242.4], ["M9", 25.36, 60.0], ["M9", 25.36, 63.2], ["M9", 25.36, 66.4], ["M9", 25.36, 69.6], ["M9", 25.36, 146.4], ["M9", 25.36, 149.6], ["M9", 25.36, 152.8], ["M9", 25.36, 156.0], ["M9", 25.36, 232.8], ["M9", 25.36, 236.0], ["M9", 25.36, 239.2], ["M9", 25.36, 242.4], ["M9", 57.76, 16.8], ["M9", 57.76, 20.0], ["M9", 57.76, 23.2], ["M9", 57.76, 26.4], ["M9", 57.76, 103.2], ["M9", 57.76, 106.4], ["M9", 57.76, 109.6], ["M9", 57.76, 112.8], ["M9", 57.76, 189.6], ["M9", 57.76, 192.8], ["M9", 57.76, 196.0], ["M9", 57.76, 199.2], ["M9", 57.76, 276.0], ["M9", 57.76, 279.2], ["M9", 57.76, 282.4], ["M9", 57.76, 285.6], ["M9", 63.16, 16.8], ["M9", 63.16, 20.0], ["M9", 63.16, 23.2], ["M9", 63.16, 26.4], ["M9", 63.16, 103.2], ["M9", 63.16, 106.4], ["M9", 63.16, 109.6], ["M9", 63.16, 112.8], ["M9", 63.16, 189.6], ["M9", 63.16, 192.8], ["M9", 63.16, 196.0], ["M9", 63.16, 199.2], ["M9", 63.16, 276.0], ["M9", 63.16, 279.2], ["M9", 63.16, 282.4], ["M9", 63.16, 285.6], ["M9", 68.56, 16.8], ["M9", 68.56, 20.0], ["M9", 68.56, 23.2], ["M9", 68.56, 26.4], ["M9", 68.56, 103.2], ["M9", 68.56, 106.4], ["M9", 68.56, 109.6], ["M9", 68.56, 112.8], ["M9", 68.56, 189.6], ["M9", 68.56, 192.8], ["M9", 68.56, 196.0], ["M9", 68.56, 199.2], ["M9", 68.56, 276.0], ["M9", 68.56, 279.2], ["M9", 68.56, 282.4], ["M9", 68.56, 285.6], ["M9", 100.96, 60.0], ["M9", 100.96, 63.2], ["M9", 100.96, 66.4], ["M9", 100.96, 69.6], ["M9", 100.96, 146.4], ["M9", 100.96, 149.6], ["M9", 100.96, 152.8], ["M9", 100.96, 156.0], ["M9", 100.96, 232.8], ["M9", 100.96, 236.0], ["M9", 100.96, 239.2], ["M9", 100.96, 242.4], ["M9", 106.36, 60.0], ["M9", 106.36, 63.2], ["M9", 106.36, 66.4], ["M9", 106.36, 69.6], ["M9", 106.36, 146.4], ["M9", 106.36, 149.6], ["M9", 106.36, 152.8], ["M9", 106.36, 156.0], ["M9", 106.36, 232.8], ["M9", 106.36, 236.0], ["M9", 106.36, 239.2], ["M9", 106.36, 242.4], ["M9", 111.76, 60.0], ["M9", 111.76, 63.2], ["M9", 111.76, 66.4], ["M9", 111.76, 69.6], ["M9", 111.76, 146.4], ["M9", 111.76, 149.6], ["M9", 111.76, 152.8], ["M9", 111.76, 156.0], ["M9", 111.76, 232.8], ["M9", 111.76, 236.0], ["M9", 111.76, 239.2], ["M9", 111.76, 242.4], ["M9", 144.16, 16.8], ["M9", 144.16, 20.0], ["M9", 144.16, 23.2], ["M9", 144.16, 26.4], ["M9", 144.16, 103.2], ["M9", 144.16, 106.4], ["M9", 144.16, 109.6], ["M9", 144.16, 112.8], ["M9", 144.16, 189.6], ["M9", 144.16, 192.8], ["M9", 144.16, 196.0], ["M9", 144.16, 199.2], ["M9", 144.16, 276.0], ["M9", 144.16, 279.2], ["M9", 144.16, 282.4], ["M9", 144.16, 285.6], ["M9", 149.56, 16.8], ["M9", 149.56, 20.0], ["M9", 149.56, 23.2], ["M9", 149.56, 26.4], ["M9", 149.56, 103.2], ["M9", 149.56, 106.4], ["M9", 149.56, 109.6], ["M9", 149.56, 112.8], ["M9", 149.56, 189.6], ["M9", 149.56, 192.8], ["M9", 149.56, 196.0], ["M9", 149.56, 199.2], ["M9", 149.56, 276.0], ["M9", 149.56, 279.2], ["M9", 149.56, 282.4], ["M9", 149.56, 285.6], ["M9", 154.96, 16.8], ["M9", 154.96, 20.0], ["M9", 154.96, 23.2], ["M9", 154.96, 26.4], ["M9", 154.96, 103.2], ["M9", 154.96, 106.4], ["M9", 154.96, 109.6], ["M9", 154.96, 112.8], ["M9", 154.96, 189.6], ["M9", 154.96, 192.8], ["M9", 154.96, 196.0], ["M9", 154.96, 199.2], ["M9", 154.96, 276.0], ["M9", 154.96, 279.2], ["M9", 154.96, 282.4], ["M9", 154.96, 285.6], ["M9", 187.36, 60.0], ["M9", 187.36, 63.2], ["M9", 187.36, 66.4], ["M9", 187.36, 69.6], ["M9", 187.36, 146.4], ["M9", 187.36, 149.6], ["M9", 187.36, 152.8], ["M9", 187.36, 156.0], ["M9", 187.36, 232.8], ["M9", 187.36, 236.0], ["M9", 187.36, 239.2], ["M9", 187.36, 242.4]]

# Power at the sustained workload, TT: release 2.1 drew 63.26 mW. The tree of release 2.2 delays
# only early gated groups, above their gates, which the count of run r35 put at about 0.02 mW, so
# the goal is the plan's bound of 64.0 mW.
[[goal]]
figure = "power_mw"
max = 64.0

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

# The 1.2 GHz speed grade of release 2.0. The locked limits bound the periods from above at the
# 1.125 GHz grade, so these goals hold the clocks as timed, and the reset pins' bound with them.
[[goal]]
figure = "period_core_clk_ns"
max = 0.833

[[goal]]
figure = "period_cfg_clk_ns"
max = 1.666

[[goal]]
figure = "max_delays_ns"
max = 0.833

# Skew over the registers of each clock, the worst of every mode and corner
[[goal]]
figure = "clock_skew_ns"
max = 0.060

# Registers on port paths, apart from their clock's mean arrival, the worst of every mode and corner
[[goal]]
figure = "port_skew_ns"
max = 0.025

# Static IR drop on each rail at the workload's power; the locked limit stays 3%
[[goal]]
figure = "ir_drop_pct"
max = 2.5

# Setup slack of the functional mode at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

# Setup slack of scan shift at SS
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.005
