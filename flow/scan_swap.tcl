# Scan swap stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage 1_floorplan
read_constraints

# Swap flops for their scan twins
swap_scan_flops
report_design_area

save_stage 2_scan_swap
