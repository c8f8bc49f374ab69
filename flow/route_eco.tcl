# Repair stage on the routed layout

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_corners {ss ff}
load_stage 9_route
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# A block that leaves its routes unrepaired passes them on as they are.
# repair_after_route, where a block's setup gives it, decides this stage
# apart from the repair on the global routes.
if {![info exists repair_after_route]} { set repair_after_route $repair_on_routes }
if {!$repair_after_route} {
  save_stage 9_eco
  exit
}

# Time the extracted routes
# The port budgets take the register nearest the tree's mean arrival as their
# reference, so the constraints are read after extraction, as sign-off does.
extract_routes [build_path 9_route.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage_slack 9_route

# Every cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Legalize the cells that a repair added or changed since before, and route
# every net whose pins changed or moved again
# Every cell that the repair left as it was is locked, so only new and
# resized cells move.
proc legalize_and_reroute {before round} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "Nets rerouted after the repair$round: [dict size $touched]"

  # Route the touched nets again
  set options {}
  if {$::overflow_allowed} { lappend options -allow_congestion }
  global_route -end_incremental -congestion_report_file [report_path 9_eco$round.congestion.rpt] {*}$options
  detailed_route -output_drc [report_path 9_eco$round.drc.rpt] -verbose 1
}

# Note every cell's master and place before the repair
set block [ord::get_db_block]
set before [cell_states]

# Repair the limits, setup, then hold, on the extracted wires
# Hold may not take setup slack here, since no later stage wins it back.
# Setup aims 10 ps past the block's margin, because sign-off's extraction
# read the slice's input paths about 5 ps worse than this stage's.
global_route -start_incremental
# Limits first, on the nets that break them and no other, in both modes:
# repeaters placed on the estimates of the scan-enable tree left 504 pins
# over their slew limit on the extracted routes of top run 68.
set over [limit_violation_nets]
puts "Nets over a slew or capacitance limit: [llength $over]"
# A block's setup may give this repair a longest wire (eco_max_wire): the
# nets over a limit at the top ran some 100 um along the west strip from a
# buffer at one end, and the router took up to 200 um of M7 for them (top
# run 76).
set options {}
if {[info exists eco_max_wire]} { set options [list -max_wire_length $eco_max_wire] }
if {[llength $over]} { repair_design_on_nets $over {*}$options }
# A block's setup may give the enable tree a slew margin here: its nets
# that read more than the limit less the margin are repaired with it, with
# the nets that drive them, since routing them again can slow them by more
# than a third (top run 69).
if {[info exists eco_enable_slew_margin]} {
  set near [enable_nets_near_limit [expr {1.0 - $eco_enable_slew_margin / 100.0}]]
  puts "Enable tree nets within $eco_enable_slew_margin% of the slew limit, with their drivers' nets: [llength $near]"
  if {[llength $near]} { repair_design_on_nets $near -slew_margin $eco_enable_slew_margin {*}$options }
}
# A block's setup may ask for its port registers to be brought into
# sign-off's window here, on the extracted routes and at both corners
if {[info exists eco_port_window_margin]} {
  trim_port_window core_clk $port_window $eco_port_window_margin $delay_buffer $eco_port_step_ss $eco_port_step_ff
}
repair_timing -setup -setup_margin [expr {$setup_margin + 10}] -skip_pin_swap -skip_buffer_removal
# A block's setup may give this stage a hold margin of its own, for the
# difference between this extraction and sign-off's.
if {![info exists eco_hold_margin]} { set eco_hold_margin $hold_margin }
repair_timing -hold -hold_margin $eco_hold_margin

legalize_and_reroute $before ""

# Time the result
extract_routes [build_path 9_eco.spef]

# A block's setup may ask for a second, smaller round on the routes of the
# first (eco_second_round): the nets still over a limit are repaired as in
# the first round, and the ends that miss the setup margin are mended by
# sizing cells alone; only the nets of changed cells are routed again. The
# first round's routes cost up to 15 ps against its repair's estimates: top
# run 81 ended at -4.6 ps at SS on a path that the repair had left at
# +9.9 ps, with 4 pins over their slew limit.
#
# Rounds after the first may be repeated for the limits (eco_limit_rounds,
# the second round included) while nets stay over them. In these rounds the
# repair keeps the first round's longest wire, and the cells that a block's
# setup names (eco_repeater_dont_use) are barred as repeaters: the second
# round of top run 82 repaired 92 um nets in the west strip without a
# longest wire, and the router took each round on 222 to 228 um of M7 over
# slice 7, down to the south channel and back, 406 ps of slew against 320.
proc limit_round {round options} {
  set over [limit_violation_nets]
  puts "Nets over a slew or capacitance limit before round $round: [llength $over]"
  if {$round > 2 && ![llength $over]} { return 0 }
  set before [cell_states]
  global_route -start_incremental
  if {[llength $over]} {
    if {[info exists ::eco_repeater_dont_use]} { set_dont_use $::eco_repeater_dont_use }
    repair_design_on_nets $over {*}$options
    if {[info exists ::eco_repeater_dont_use]} {
      unset_dont_use $::eco_repeater_dont_use
      apply_dont_use
    }
  }
  if {$round == 2} {
    repair_timing -setup -setup_margin [expr {$::setup_margin + 5}] -sequence {size vt_swap} -skip_pin_swap
  }
  legalize_and_reroute $before "_round$round"
  extract_routes [build_path 9_eco.spef]
  return 1
}
if {[info exists eco_second_round] && $eco_second_round} {
  if {![info exists eco_limit_rounds]} { set eco_limit_rounds 2 }
  for {set round 2} {$round <= $eco_limit_rounds} {incr round} {
    if {![limit_round $round $options]} break
  }
  set over [limit_violation_nets]
  puts "Nets over a slew or capacitance limit after the last round: [llength $over]"
}

report_stage_slack 9_eco

save_stage 9_eco
