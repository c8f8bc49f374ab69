# Routed top timing at sign-off's references

# One corner a session, as sign-off times it, with the port budgets taken
# against the registers that sign-off picks (flow/port_reference.tcl).
#
# Environment: TIMING_STAGE, TIMING_CORNER, TIMING_SDC (space separated),
# TIMING_LABEL.

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/$::env(BLOCK)/setup.tcl

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set label $::env(TIMING_LABEL)

# Read the stage and its extraction
load_corners [list $corner]
load_stage $stage
read_spef -corner $corner [build_path $stage.spef]

# Read the constraints at the references
set ::clock_tree_built 1
read_constraints [reference_constraints [build_path $stage.reference_$corner.tcl] $::env(TIMING_SDC) [build_path $label.$corner.sdc]]
set_propagated_clock [all_clocks]

# Report slack, the crossings and the port paths
report_stage_slack $label.$corner
report_crossings $label.$corner $corner
report_checks -through [get_ports q_tready] -path_delay max -digits 1 > [report_path $label.$corner.q_tready.rpt]
report_checks -to [all_outputs] -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 > [report_path $label.$corner.outputs.rpt]
