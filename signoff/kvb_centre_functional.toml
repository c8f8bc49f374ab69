# kvb_centre sign-off, functional ECO
#
# The released centre with the softmax's running max taken from the pair
# buffer while the branch's write is pending.
# Limits, ports and modes are those of the released centre.

include = "signoff/kvb_centre.limits.toml"
design = "build/functional/kvb_centre.json"

[files]
synth = "build/functional/kvb_centre/synth.v"
def = "build/functional/kvb_centre/11_functional.def"
gds = "build/functional/kvb_centre/11_functional.gds"

# Released routed centre
# The logic, netlist, base layers and metal change by design: the patch adds
# cells and routes their nets.
[frozen]
start = "build/kvb_centre/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Port budgets
# Outputs leave 0.828 ns before the next edge, as the slice's do. Inputs arrive 0.6 ns after the edge.
# The chain hops through the centre arrive 0.35 ns after the edge and leave 0.33 ns before the next.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ld_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rs_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.828]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kvb_centre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvb_centre.shift.sdc"]

# Memories of the slices
# The centre holds no memory. The bench runs the whole unit, slices too, so the
# slices' memories simulate with the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]"]
reason = "descriptor bits 47 to 35 are reserved and ignored, as at the top's desc_tdata port"

# Runs outside the design's list
# Sign-off's bench takes twelve runs from the design's list, so the runs for
# the functional ECO's three faults and the two directed runs of the
# testbench's own list come here.
[[extra_bench]]
top = "kvb_tb"
files = ["build/functional/rtl/slice/kvb_end_unit.sv", "build/functional/rtl/slice/kvb_fp32_tree8.sv", "build/functional/rtl/slice/kvb_kv_bank.sv", "build/functional/rtl/slice/kvb_lane.sv", "build/functional/rtl/slice/kvb_pv_control.sv", "build/functional/rtl/slice/kvb_regfile.sv", "build/functional/rtl/slice/kvb_result_queue.sv", "build/functional/rtl/slice/kvb_score_control.sv", "build/functional/rtl/slice/kvb_score_unit.sv", "build/functional/rtl/slice/kvb_slice.sv", "build/functional/rtl/slice/kvb_slice_checker.sv", "build/functional/rtl/top/kvb_egress.sv", "build/functional/rtl/top/kvb_ingress.sv", "build/functional/rtl/top/kvb_regs.sv", "build/functional/rtl/top/kvb_reset_pipeline.sv", "build/functional/rtl/top/kvb_score_column.sv", "build/functional/rtl/top/kvb_top.sv", "tb/kvb_tb.sv"]
plusargs = ["+test=stale_max", "+test=pv_clock_stop", "+test=reg_reset_write", "+test=infinite_scores", "+test=interface_edges"]

# The level's fault put back
# The copy of the RTL is made again from the functional ECO's patch without
# this level's mend (the running max read without the pair buffer bypass).
# The fault's run is outside the design's list, so it runs on its own, in
# the four-state simulator.
[[fault]]
name = "stale_max"
build = "make functional-rtl FUNCTIONAL_PATCH=eco/functional/faults/stale_max.patch"
command = "bash tb/run.sh --simulator four-state --rtl build/functional/rtl --test stale_max --out build/fault_bench"
says = "BENCH FAIL stale_max"

# ECO size
[[goal]]
figure = "cells_added"
max = 80
