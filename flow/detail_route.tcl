# Detailed route stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_corners {ss ff}
load_stage 8_global_route
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [build_path 8_global_route.guide]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc [report_path 9_route.drc.rpt] -verbose 1

# Check antennas
# The kit's technology file gives no antenna rule, so this finds nothing
# to repair unless the file changes.
set antennas [check_antennas -report_file [report_path 9_route.antenna.rpt]]
if {$antennas} {
  repair_antennas
  detailed_route -output_drc [report_path 9_route.drc.rpt] -verbose 1
}

save_stage 9_route
