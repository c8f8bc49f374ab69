# Repair stage after the clock tree

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_corners {ss ff}
load_stage 6_clock
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Budget the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits and setup
repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal

# Repair hold with margin at every corner
# An input that misses hold may take setup slack, which the repair on the
# global routes wins back.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

# Time the result
estimate_parasitics -placement
report_stage_slack 7_repair
check_supplies

save_stage 7_repair
