# kvb_slice clock tree

# Clock wires on M5, whose resistance the platform's default overstates
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set_propagated_clock [all_clocks]
