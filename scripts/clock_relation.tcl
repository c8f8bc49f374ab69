# Clock relation at the top's boundary (design review B-4)
#
# Times the crossings between core_clk and reg_clk on the routed top with
# reg_clk's source latency moved by each offset in CLOCK_OFFSETS (ps), one
# corner a session (CLOCK_CORNER), and prints the worst setup and hold
# slack of the crossings in each direction. An offset stands for the
# integrator's divider delay on reg_clk against clk at the block's pins; the
# AXI4-Lite port budgets move with reg_clk, so only the crossings change.
#
# Environment: CLOCK_CORNER (ss, tt or ff), CLOCK_OFFSETS, CLOCK_STAGE (a
# routed stage with its SPEF beside it, default 10_final).

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

set corner $::env(CLOCK_CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_final"}]
load_corners [list $corner]
load_stage $stage
set spef [build_path $stage.spef]
if {![file exists $spef]} { fail "no parasitics $spef" }
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Worst slack of the paths from clock a to clock b, or fail
proc crossing_slack {from to type} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type -group_path_count 1]
  if {![llength $paths]} { fail "no $type path from $from to $to" }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

puts [format "clock-relation: %-6s %-10s %14s %14s %14s %14s" corner "offset ps" "core>reg setup" "core>reg hold" "reg>core setup" "reg>core hold"]
foreach offset $::env(CLOCK_OFFSETS) {
  set_clock_latency -source $offset [get_clocks reg_clk]
  set row {}
  foreach {from to} {core_clk reg_clk reg_clk core_clk} {
    foreach type {max min} { lappend row [crossing_slack $from $to $type] }
  }
  puts [format "clock-relation: %-6s %-10s %14.1f %14.1f %14.1f %14.1f" $corner $offset {*}$row]
}
