# kvb_slice: the slice partition, placed eight times in kvb_top
kind = "block"
kit = "asap7"

# planned size is about 22,000 cells; this is a ceiling at twice that
cells = 44000

[limits]
# 3% per rail, shared out: 1% inside the slice, 2% in the top grid above it
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
