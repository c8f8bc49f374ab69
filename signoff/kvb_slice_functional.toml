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

# Runs outside the design's list
# Sign-off's bench takes twelve runs from the design's list, so the runs for
# the functional ECO's three faults and the two directed runs of the
# testbench's own list come here.
[[extra_bench]]
top = "kvb_tb"
files = ["build/functional/rtl/common/kvb_gated_register.sv", "build/functional/rtl/top/kvb_centre.sv", "build/functional/rtl/top/kvb_egress.sv", "build/functional/rtl/top/kvb_event_delay.sv", "build/functional/rtl/top/kvb_ingress.sv", "build/functional/rtl/top/kvb_mask_arbiter.sv", "build/functional/rtl/top/kvb_query_stage.sv", "build/functional/rtl/top/kvb_regs.sv", "build/functional/rtl/top/kvb_reset_pipeline.sv", "build/functional/rtl/top/kvb_score_column.sv", "build/functional/rtl/top/kvb_score_scale.sv", "build/functional/rtl/top/kvb_softmax.sv", "build/functional/rtl/top/kvb_top.sv", "tb/kvb_tb.sv"]
plusargs = ["+test=stale_max", "+test=pv_clock_stop", "+test=reg_reset_write", "+test=infinite_scores", "+test=interface_edges"]

# The level's fault put back
# The copy of the RTL is made again from the functional ECO's patch without
# this level's mend (the P x V clock enable held by one flag). The fault's
# run is outside the design's list, so it runs on its own, in the four-state
# simulator.
[[fault]]
name = "pv_clock_stop"
build = "make functional-rtl FUNCTIONAL_PATCH=eco/functional/faults/pv_clock_stop.patch"
command = "bash tb/run.sh --simulator four-state --rtl build/functional/rtl --test pv_clock_stop --out build/fault_bench"
says = "BENCH FAIL pv_clock_stop"

# ECO size
[[goal]]
figure = "cells_added"
max = 20
