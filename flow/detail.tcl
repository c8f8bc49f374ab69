# Detailed placement and repair stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage 4_scan_stitch
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port, legalize, then repair
buffer_ports -inputs -outputs
keep_port_buffers_in_regions
# The top's stream buffers stand in the band between the load-chain inputs,
# where the ingress is densest, so they may move along the strip.
detailed_placement -max_displacement {20 160}
estimate_parasitics -placement
source flow/$::env(BLOCK)/eco.tcl
detailed_placement
check_placement -verbose

# Time and check the result
report_stage_timing 5_detail
check_constraints 5_detail
check_supplies

# Netlist for the equivalence check
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [build_path 5_detail.v]
save_stage 5_detail
