# Global route stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_corners {ss ff}
load_stage 7_repair
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route and stop on any overflow
# A later call only updates the routes it finds and prints no total when it
# leaves no overflow, so its congestion report is read as well. A block
# whose setup sets overflow_allowed goes on with the overflow reported, so
# that a first layout can reach sign-off.
proc route_without_overflow {report {first 0}} {
  file delete $report
  set options {}
  if {$::overflow_allowed} { lappend options -allow_congestion }
  with_output_to_variable messages { global_route -congestion_report_file $report -verbose {*}$options }
  puts -nonewline $messages
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages]
  if {$first && ![llength $totals]} { fail "global route printed no congestion total" }
  set overflow [expr {[llength $totals] ? [lindex $totals end] : 0}]
  if {[file exists $report]} {
    set file [open $report]
    incr overflow [regexp -all {violation type} [read $file]]
    close $file
  }
  if {$overflow && !$::overflow_allowed} { fail "global route overflows ($overflow)" }
  if {$overflow} {
    puts "WARNING: global route overflows ($overflow), allowed for this block"
    return
  }
  puts "Global route without overflow"
}

# Constraints with the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route
route_without_overflow [report_path 8_global_route.congestion.rpt] 1

# Repair setup and hold on the routes, unless the block's setup leaves the
# routes as they are
if {$repair_on_routes} {
  estimate_parasitics -global_routing
  repair_design_all_modes
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  # Route again around the repaired cells
  route_without_overflow [report_path 8_global_route.congestion.rpt]
}

# Time the routes
estimate_parasitics -global_routing
report_stage_slack 8_global_route
write_guides [build_path 8_global_route.guide]

save_stage 8_global_route
