# Clock tree stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage 5_detail
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree and legalize its buffers
source flow/$::env(BLOCK)/clock.tcl
detailed_placement
check_placement -verbose

# Budget the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time with the tree
report_stage_timing 6_clock
report_clock_skew > [report_path 6_clock.skew.rpt]

save_stage 6_clock
