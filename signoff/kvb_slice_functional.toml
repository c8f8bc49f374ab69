# kvb_slice sign-off, functional ECO
#
# The released slice with the open pairs of the P x V clock enable counted,
# so that a pair's accumulators stay clocked until its own capture.
# Limits, ports and modes are those of the released slice.

include = "signoff/kvb_slice.limits.toml"
design = "build/functional/kvb_slice.json"

[files]
synth = "build/functional/kvb_slice/synth.v"
def = "build/functional/kvb_slice/11_functional.def"
gds = "build/functional/kvb_slice/11_functional.gds"

# Released routed slice
# The logic, netlist, base layers and metal change by design: the patch adds
# cells and routes their nets.
[frozen]
start = "build/kvb_slice/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_pv_control.second_open$_SDFFE_PP0P_", "u_pv_control._440_"]
reason = "the second flop of the open-pair count hangs on pair_open's leaf clock net, and the old next-state gate of pair_open is taken out"

# Port budgets
# A boundary path between the slice and its neighbour leaves 0.848 ns outside the slice at its inputs
# and 0.828 ns at its outputs, in both modes.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.848]
output_ns = [0.0, 0.828]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kvb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvb_slice.shift.sdc"]

# Memories
# The K and V banks use the kit's views. The kit's register file model has the wrong ports,
# so both memories simulate with the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SRAM power at 4 mW per 16 kbit of active array
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 1.0 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# ECO size
[[goal]]
figure = "cells_added"
max = 20
