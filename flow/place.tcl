# Global placement stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage 2_scan_swap
read_constraints
check_constraints 3_place
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
# Timing-driven placement unless the block's setup turns it off
set options {}
if {![info exists place_timing_driven] || $place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options -density $place_density -random_seed $place_seed

# Time the placement
report_stage_timing 3_place
check_supplies 0

save_stage 3_place
