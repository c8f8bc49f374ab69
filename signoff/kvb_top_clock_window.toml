# kvb_top sign-off, clock window ECO
#
# The released routed top with hold repaired on the core_clk/reg_clk
# crossings, so that reg_clk may reach its pin up to 60 ps before or after
# clk. Limits, ports and macros are those of the released top.

include = "signoff/kvb_top.limits.toml"
design = "design.json"

# reg_clk is clk divided by two outside the block, so its edges keep a fixed phase to core_clk.
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/kvb_top/synth.v"
def = "build/kvb_top/11_clock_window.def"
gds = "build/kvb_top/11_clock_window.gds"

# Released routed top
# The netlist, the base layers and the metal change by design: hold cells
# are added on the crossings and their nets routed again.
[frozen]
start = "build/kvb_top/10_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Port budgets beyond the specification's
# Resets and scan are timed against the clock of their domain with half its period outside.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode gives every port 3 ns of its 10 ns period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kvb_top.func.sdc", "eco/clock_window/clock_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvb_top.shift.sdc"]

# Memories inside the slices
# The kit's register file model has the wrong ports, so both memories simulate with the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Hardened slice, placed eight times
[[macro]]
name = "kvb_slice"
lef = "build/kvb_slice/kvb_slice.lef"
gds = "build/kvb_slice/kvb_slice.gds"
lib = { slow = "build/kvb_slice/kvb_slice_ss.lib", typical = "build/kvb_slice/kvb_slice_tt.lib", fast = "build/kvb_slice/kvb_slice_ff.lib" }

# Hardened centre, placed once between the middle slice columns
[[macro]]
name = "kvb_centre"
lef = "build/kvb_centre/kvb_centre.lef"
gds = "build/kvb_centre/kvb_centre.gds"
lib = { slow = "build/kvb_centre/kvb_centre_ss.lib", typical = "build/kvb_centre/kvb_centre_tt.lib", fast = "build/kvb_centre/kvb_centre_ff.lib" }

# No SRAM power is given here: the memories are macros of the slices, not of
# the top's layout, and each hardened block counts with its own run's power.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched onto chains 4 to 6 after global placement, while the partitions' chains 0 to 3 are joined in the RTL"

# Structure
[[allow]]
what = "constant_output"
names = ["axil_bresp*", "axil_rresp*"]
reason = "the register port answers every access with OKAY"

# ECO size
[[goal]]
figure = "cells_added"
max = 400
