# kvb_slice sign-off

include = "signoff/kvb_slice.limits.toml"
design = "designs/kvb_slice.json"

[files]
synth = "build/kvb_slice/synth.v"
def = "build/kvb_slice/10_final.def"
gds = "build/kvb_slice/10_final.gds"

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
