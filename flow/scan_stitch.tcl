# Scan stitching stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage 3_place
read_constraints

# Stitch the chains and buffer the enable
source flow/$::env(BLOCK)/scan.tcl
buffer_scan_enable $scan_enable_fanout
check_constraints 4_scan_stitch

# Time the stitched placement
report_stage_timing 4_scan_stitch

save_stage 4_scan_stitch
