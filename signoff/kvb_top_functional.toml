# kvb_top sign-off, functional ECO
#
# The released routed top with the clock window ECO, whose register block
# then performs each access on its handshake alone, over the partitions'
# functional ECOs. reg_clk may reach its pin up to 60 ps before or after
# clk. Limits and ports are those of the released top.

include = "signoff/kvb_top.limits.toml"
design = "build/functional/design.json"

# reg_clk is clk divided by two outside the block, so its edges keep a fixed phase to core_clk.
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/functional/kvb_top/synth.v"
def = "build/functional/kvb_top/12_functional.def"
gds = "build/functional/kvb_top/12_functional.gds"

# Released routed top
# The logic, netlist, base layers and metal change by design: the clock
# window ECO adds hold cells on the crossings, the functional ECO adds the
# handshake gates of the register block, and their nets are routed again.
[frozen]
start = "build/kvb_top/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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
lef = "build/functional/kvb_slice/kvb_slice.lef"
gds = "build/functional/kvb_slice/kvb_slice.gds"
lib = { slow = "build/functional/kvb_slice/kvb_slice_ss.lib", typical = "build/functional/kvb_slice/kvb_slice_tt.lib", fast = "build/functional/kvb_slice/kvb_slice_ff.lib" }

# Hardened centre, placed once between the middle slice columns
[[macro]]
name = "kvb_centre"
lef = "build/functional/kvb_centre/kvb_centre.lef"
gds = "build/functional/kvb_centre/kvb_centre.gds"
lib = { slow = "build/functional/kvb_centre/kvb_centre_ss.lib", typical = "build/functional/kvb_centre/kvb_centre_tt.lib", fast = "build/functional/kvb_centre/kvb_centre_ff.lib" }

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

# Runs outside the design's list
# Sign-off's bench takes twelve runs from the design's list, so the runs for
# the functional ECO's three faults and the two directed runs of the
# testbench's own list come here.
[[extra_bench]]
top = "kvb_tb"
files = ["tb/kvb_tb.sv"]
plusargs = ["+test=stale_max", "+test=pv_clock_stop", "+test=reg_reset_write", "+test=infinite_scores", "+test=interface_edges"]

# The level's fault put back
# The copy of the RTL is made again from the functional ECO's patch without
# this level's mend (register writes without the handshake). The fault's run
# is outside the design's list, so it runs on its own, in the four-state
# simulator.
[[fault]]
name = "reg_reset_write"
build = "make functional-rtl FUNCTIONAL_PATCH=eco/functional/faults/reg_reset_write.patch"
command = "bash tb/run.sh --simulator four-state --rtl build/functional/rtl --test reg_reset_write --out build/fault_bench"
says = "BENCH FAIL reg_reset_write"

# ECO size
[[goal]]
figure = "cells_added"
max = 400
