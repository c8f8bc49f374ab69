# kvb_top: ingress, tree-mask table and arbiter, score reduction and softmax, egress, registers
kind = "block"
kit = "asap7"

# planned size is about 16,000 cells of its own; this is a ceiling at twice that
cells = 32000

[limits]
# 3% per rail, shared out: 2% in the top grid, 1% inside each slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# register port clock, divided from the core clock by two outside the block
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# KV fill stream, both directions
[[timing.port]]
name = "kv_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# query load stream
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# block descriptor stream
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# egress stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite register port, timed against reg_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: pair_cycles is cycles per block-branch pair, lanes is read from the ID register
[[goal]]
figure = "pair_cycles_times_lanes"
value = "bench_pair_cycles * bench_lanes"
max = 256.0

# a block fills in 64 cycles at full rate
[[goal]]
figure = "bench_block_fill_cycles"
max = 64.0

# directed latency runs only: last input beat at the west edge to last output beat at the east edge
[[goal]]
figure = "bench_max_latency_cycles"
max = 104.0
