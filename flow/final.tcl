# Final stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_corners {ss ff}
load_stage 9_eco

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Final database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
save_stage 10_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] [build_path 10_final.v]

# Time the extracted layout
# The constraints are read after extraction, as in the repair stage. A block
# that routes with overflow may leave faults that extraction refuses, and
# its layout then goes on without timing.
if {[catch { extract_routes [build_path 10_final.spef] } message]} {
  if {!$overflow_allowed} { fail "extraction failed: $message" }
  puts "WARNING: no extraction of the routed layout: $message"
  exit
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage_slack 10_final
report_clock_skew > [report_path 10_final.skew.rpt]
