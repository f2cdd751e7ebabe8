# rob_top.sources.toml is written by the floorplan step (flow/rob_top/floorplan.tcl): the feed
# points on the M9 straps under each bump of the 50 um array
include = ["signoff/rob_top.limits.toml", "signoff/rob_top.sources.toml"]
design = "designs/rob_top.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "rob_slice"
lef = "build/rob_top/slice_views/rob_slice.lef"
gds = "build/rob_slice/final.gds"
lib = { slow = "build/rob_top/slice_views/rob_slice_slow.lib", typical = "build/rob_top/slice_views/rob_slice_typical.lib", fast = "build/rob_top/slice_views/rob_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_top.sdc"]

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes with OKAY, as the interface specification's register section states"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "only whole words are accessed, so address bits 1 and 0 are ignored, and no writable register field lies above bit 5"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops after the floorplan and stitches the chains by location"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_rst_n"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 10.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.341]

[[timing.port]]
name = "cm_*"
modes = ["shift"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = "nack_*"
modes = ["shift"]
output_ns = [0.0, 0.384]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.768]
output_ns = [0.0, 0.768]

[[rebuilt]]
committed = "signoff/rob_top.sources.toml"
built = "build/rob_top/power_sources.toml"

# Targets of release 1.1 that the top's sign-off measures (doc/release_notes.rst, release 1.1):
# setup at least +15 ps and hold not below +5 ps over the corners, and neither the top's own cell
# area nor the power of the peak workload above release 1.0's 10,887.2 um2 and 140.7 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 10887.2

[[goal]]
figure = "power_mw"
max = 140.7

# Targets of release 1.3 (doc/release_notes.rst, release 1.3): the block's power not above release
# 1.1.1's 139.7 mW. The top's own placed cells without its 1,092 spare cells are not a goal here:
# their target, not above release 1.2's 45,060, is missed and stands in signoff/pending, and sign-off's
# placed_cells counts the spares too. make cell-growth measures them.
[[goal]]
figure = "power_mw"
max = 139.7
