# rob_slice.sources.toml is written by the top's floorplan step (flow/rob_top/floorplan.tcl): the
# places where the top's M7 straps cross the slice's M6 straps, which is where current enters a slice
include = ["signoff/rob_slice.limits.toml", "signoff/rob_slice.sources.toml"]
design = "designs/rob_slice.json"

[files]
synth = "build/synth/rob_slice/synth.v"
def = "build/rob_slice/final.def"
gds = "build/rob_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# the top's bench tests the slice where it stands, with the window table around it
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/macro_fault_pkg.sv", "tb/macros/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rob_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops after the floorplan and stitches the chains by location"

[[allow]]
what = "constant_output"
names = ["arr_fwd_valid[1]", "cmt_credit_fwd[1]"]
reason = "the pass-through shifts the two-slice valid and credit buses by one place and fills the top bit with 0"

# The minimum input delays are budgets that the top delivers (constraints/rob_slice.sdc,
# runs/slice_input_budgets.rst), in ps: arr_* 16, every other input 0. Each entry below bounds a
# group's -min at its budget, as a share of the 853 ps period rounded up to a tenth of a percent.
# A named entry can only tighten "*", so "*" takes the one budget above 0 and every other input
# group has an entry of its own at 0.
[[timing.port]]
name = "*"
input_pct = [1.9, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "arr_*"
input_pct = [1.9, 50.0]

[[timing.port]]
name = "cmt_fwd_in_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ret_*_in"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "cmt_credit"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "bist_start"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 50.0]

[[rebuilt]]
committed = "signoff/rob_slice.sources.toml"
built = "build/rob_top/slice_power_sources.toml"

# Targets of release 1.3 that the slice's sign-off measures (doc/release_notes.rst, release 1.3):
# setup at least +25 ps and hold not below +5 ps over the corners, at most 34,000 placed cells
# without the spares, and neither cell area nor the power of the peak workload above release
# 1.1.1's 6,604.7 um2 and 24.07 mW. placed_cells counts the 828 spare cells too (69 groups of 12,
# flow/rob_slice/setup.tcl), so its bound is 34,000 + 828.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "placed_cells"
max = 34828

[[goal]]
figure = "cell_area_um2"
max = 6604.7

[[goal]]
figure = "power_mw"
max = 24.07
