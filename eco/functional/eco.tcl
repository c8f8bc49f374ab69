# Functional ECO

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/$::env(BLOCK)/setup.tcl

set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
set patch eco/functional/$::env(BLOCK).tcl

# Read the start with its extraction at SS and FF
load_corners {ss ff}
load_stage $start
foreach corner {ss ff} { read_spef -corner $corner [build_path $start.spef] }
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set ::clock_tree_built 1
set eco_sdc [concat [list $block_sdc] $::env(ECO_SDC)]
set timing_sdc [build_path $stage.timing.sdc]
set file [open $timing_sdc w]
foreach sdc $eco_sdc { puts $file "source $sdc" }
close $file
read_constraints $timing_sdc
set_propagated_clock [all_clocks]
report_stage_slack $stage.before

# Note every cell's master and place
set block [ord::get_db_block]
set db [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Patch helpers
# The level's patch names its cells and nets by the start database's names,
# which make rebuilds exactly, and adds its own cells with add_cell.
set eco_cells {}
set eco_nets {}
set eco_removed {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name in $::start" }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on $name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "$name/$pin is not connected" }
  return $net
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Add a cell, join its pins ({pin net ...}), and give its output a new net
proc add_cell {master name output pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { fail "no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { fail "instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins { hook $inst $pin $net }
  set net ""
  if {$output ne ""} {
    set net [add_net $name.$output]
    hook $inst $output $net
  }
  lappend ::eco_cells $inst
  return $net
}

proc remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend ::eco_removed $net }
  }
  lappend ::eco_removed_cells $name
  odb::dbInst_destroy $inst
}

# Take the fill out
remove_fillers
global_route -start_incremental

# Apply the level's patch
set eco_removed_cells {}
source $patch
puts "Patch: [llength $eco_cells] cells added, [llength $eco_removed_cells] removed"

# Place each new cell at the middle of the cells that it joins
# A cell joined only to other new cells waits for them, so the loop runs
# until every new cell is placed.
set unplaced $eco_cells
for {set pass 0} {[llength $unplaced] && $pass < 10} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    set group "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[[$neighbour getMaster] isBlock]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
        if {$group eq "NULL"} { set group [$neighbour getGroup] }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
  }
  set unplaced $left
}
if {[llength $unplaced]} { fail "[llength $unplaced] new cells have no placed neighbour" }

# Buffer the new nets to the slew, capacitance and fanout limits
estimate_parasitics -placement
repair_design_on_nets $eco_nets

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Count what the patch changed
set added 0
set changed 0
set touched [dict create]
foreach net $eco_removed {
  if {![catch {$net getName} name] && [$block findNet $name] ne "NULL"} { dict set touched $name $net }
}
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
puts "Cells added: $added, cells removed: [llength $eco_removed_cells], cells changed: $changed, nets routed again: [dict size $touched]"
if {$changed} { fail "$changed cells of $start were moved or resized" }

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

# Time the extracted result
extract_routes [build_path $stage.spef]
read_constraints $timing_sdc
set_propagated_clock [all_clocks]
report_stage_slack $stage

# Stop on a pin over its slew or capacitance limit
set file [open [report_path $stage.limits.rpt]]
set limits [read $file]
close $file
if {[regexp -all {VIOLATED} $limits]} { fail "pins over their limits after the ECO, see [report_path $stage.limits.rpt]" }
