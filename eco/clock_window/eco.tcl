# kvb_top clock window ECO

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/kvb_top/setup.tcl

set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
set window_sdc eco/clock_window/clock_window.sdc

# Hold on the crossings aims this far past the window, for the difference
# between one extraction and the next after the router has moved wires.
set crossing_hold_margin 5

# Read the released top at FF with its extraction
load_corners {ff}
load_stage $start
read_spef -corner ff [build_path $start.spef]
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Read the constraints with sign-off's port references and the window
set ::clock_tree_built 1
read_constraints [reference_constraints [build_path $start.reference_ff.tcl] [list $block_sdc $window_sdc] [build_path $stage.ff.sdc]]
set_propagated_clock [all_clocks]
report_crossings $stage.before ff
report_stage_slack $stage.before

# Widen the crossings' hold check by the margin
source $window_sdc
foreach {from to} {core_clk reg_clk reg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $reg_clk_window + $crossing_hold_margin}]
}

# Note every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# List the hold misses ahead of the repair
# Only the crossings may miss here: every other path keeps its hold as
# released, and a miss elsewhere stops the stage.
set misses [hold_misses]
set elsewhere 0
foreach {end launch capture slack} $misses {
  if {$launch eq $capture} {
    puts "Hold miss inside $launch at $end: $slack ps"
    incr elsewhere
  }
}
puts "Hold misses ahead of the repair: [expr {[llength $misses] / 4}], of them inside one clock: $elsewhere"
if {$elsewhere} { fail "hold misses inside one clock, which this ECO does not repair" }

# Take the fill out and repair hold
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0 -skip_pin_swap

# Legalize the new cells alone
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

# Count what the repair changed
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "Cells added: $added, cells changed: $changed, nets routed again: [dict size $touched]"

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [report_path $stage.congestion.rpt] -allow_congestion
detailed_route -output_drc [report_path $stage.drc.rpt] -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
save_stage $stage
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] [build_path $stage.v]

# Time the extracted result at FF
extract_routes [build_path $stage.spef]
read_constraints [build_path $stage.ff.sdc]
set_propagated_clock [all_clocks]
report_crossings $stage ff
report_stage_slack $stage
