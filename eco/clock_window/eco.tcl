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

# Take the fill out
remove_fillers
global_route -start_incremental

# Add hold cells on the crossings alone
# The stock hold repair, with FF alone loaded, can't see setup at SS: its
# cells for the 35 ends that miss left 13 ends of the stream paths, the
# top's slowest at SS, up to 99 ps short of setup in sign-off, and it took
# the wires off some 970 nets. So each miss into core_clk gets a
# hold cell at the output of the reg_clk register that launches it, where
# only crossings and the register block's own paths pass, and each miss
# into reg_clk gets one ahead of its register's input, whose other paths
# inside the register block keep over 200 ps of setup slack at SS. Rounds
# repeat until no crossing misses, with the cell that covers each miss at
# FF or the largest.
set hold_cells {HB1xp67_ASAP7_75t_R 16 HB2xp67_ASAP7_75t_R 23 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
proc hold_cell_for {miss} {
  set cell HB4xp67_ASAP7_75t_R
  foreach {master delay} $::hold_cells {
    if {$delay > $miss} { return $master }
  }
  return $cell
}
for {set round 1} {$round <= 4} {incr round} {
  set launches [dict create]
  foreach path [find_timing_paths -from [get_clocks reg_clk] -to [get_clocks core_clk] -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set name [string range $start 0 [expr {[string last / $start] - 1}]]
    set slack [get_property $path slack]
    if {![dict exists $launches $name] || $slack < [dict get $launches $name]} { dict set launches $name $slack }
  }
  set captures [dict create]
  foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks reg_clk] -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    dict set captures [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  puts "Crossing misses, round $round: [dict size $launches] reg_clk launches, [dict size $captures] reg_clk ends"
  if {![dict size $launches] && ![dict size $captures]} break
  dict for {name slack} $launches {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [[$iterm getNet] getName] }
    }
    if {$net eq ""} { fail "$name drives no net" }
    set cell [hold_cell_for [expr {-$slack}]]
    insert_buffer -buffer_cell $cell -net $net -buffer_name hold_window -net_name hold_window_net
    puts "Hold cell $cell after $name ($slack ps)"
  }
  dict for {pin slack} $captures {
    set cell [hold_cell_for [expr {-$slack}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_window -net_name hold_window_net
    puts "Hold cell $cell ahead of $pin ($slack ps)"
  }
}
set left [hold_misses]
if {[llength $left]} { fail "[expr {[llength $left] / 4}] ends still miss hold after the last round" }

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
