# kvb_centre clock tree

# Clock wires on M5, whose resistance the platform's default overstates
set_wire_rc -clock -layer M5

# Build the tree
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
