# kvb_top clock trunk and register taps

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_master [[ord::get_db] findMaster $tap_buffer]
set tap_inverter [[ord::get_db] findMaster $tap_inverter_cell]
set delay_master [[ord::get_db] findMaster $delay_buffer]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Place a buffer at a spot in microns, driving a new net of its own
proc add_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} { return [[$inst findITerm Y] getNet] }

# Inverters on the trunk
# An inverter stage is about half a buffer's delay, so the trunk is built
# of inverters. Each trunk cell's output polarity is kept, and a clock pin or
# tap behind an inverted output takes one more inverter.
set ::inverted {}
proc add_stage {driver name x y} {
  set inst [add_buffer $::trunk_master $name $x $y]
  [$inst findITerm A] connect [output_net $driver]
  lappend ::trunk_nets [output_net $driver]
  dict set ::inverted $inst [expr {![dict get $::inverted $driver]}]
  return $inst
}
# The partition pins take a driver of their own, so that they can be
# delayed without moving the taps on the same trunk cell.
proc pin_driver {driver name} {
  lassign [$driver getLocation] x y
  set master [expr {[dict get $::inverted $driver] ? $::tap_inverter : $::tap_master}]
  set inst [add_buffer $master $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  [$inst findITerm A] connect [output_net $driver]
  return $inst
}

# Sinks of the core clock
# The partitions' clock pins take the trunk. The top's registers and clock
# gates take a tap of their region.
set partition_pins {}
set sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "core_clk: [llength $partition_pins] partition clock pins, [llength $sinks] sinks of the top"

# Slice columns
# Every slice's clock pin stands at the middle of its inner edge, so the
# two slices of a column face each other across the middle channel.
set columns {}
set centre_pin ""
foreach iterm $partition_pins {
  lassign [pin_location $iterm] x y
  if {[[[$iterm getInst] getMaster] getName] ne "kvb_slice"} {
    set centre_pin $iterm
    continue
  }
  dict lappend columns [format %.1f $x] [list $iterm $y]
}
if {[dict size $columns] != 4 || $centre_pin eq ""} {
  fail "expected four slice columns and the centre on core_clk, found [dict size $columns] columns"
}
set column_x [lsort -real [dict keys $columns]]
set middle_y 0.0
foreach x $column_x {
  foreach pin [dict get $columns $x] { set middle_y [expr {$middle_y + [lindex $pin 1] / 8.0}] }
}
set north_y [expr {$die_y1 - $channel / 2}]

# Trunk
# A root buffer under the clock port drives one drop for each half of the
# die. A drop runs from the north channel down the gap between its two
# columns to the middle channel, where a split drives one buffer for each
# column, which stands between the column's two clock pins. The outer
# columns' buffers go on to the west and east strips, and the centre takes
# a drop of its own down the gap west of it. Repeaters stand at most
# trunk_span apart, so that each stage's wire is short whichever layer the
# router gives it.
proc run_trunk {driver x1 y1 name} {
  lassign [$driver getLocation] x0 y0
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_span)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set suffix [expr {$step == $count ? "" : "_$step"}]
    set driver [add_stage $driver $name$suffix $x $y]
  }
  return $driver
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_nets {}
set root_buffer [add_buffer $trunk_master clock_trunk_root $port_x $north_y]
[$root_buffer findITerm A] connect $root
dict set ::inverted $root_buffer 1
set column_buffers {}
foreach half {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set gap_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set drop [run_trunk $root_buffer $gap_x $north_y clock_trunk_${half}_drop]
  set split [run_trunk $drop $gap_x $middle_y clock_trunk_${half}_split]
  foreach x $pair {
    set column [lsearch $column_x $x]
    set buffer [run_trunk $split $x $middle_y clock_trunk_column_$column]
    set pin_buffer [pin_driver $buffer clock_pins_column_$column]
    foreach pin [dict get $columns $x] {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect [output_net $pin_buffer]
    }
    lappend trunk_nets [output_net $buffer] [output_net $pin_buffer]
    lappend column_buffers $buffer
  }
}
run_trunk [lindex $column_buffers 0] [expr {$channel / 2}] $middle_y clock_trunk_west_end
run_trunk [lindex $column_buffers 3] [expr {$die_x1 - $channel / 2}] $middle_y clock_trunk_east_end
lassign [pin_location $centre_pin] centre_x centre_y
set centre_gap_x [expr {$centre_x - $channel / 2}]
set drop [run_trunk $root_buffer $centre_gap_x $north_y clock_trunk_centre_drop]
set centre_buffer [run_trunk $drop $centre_gap_x $centre_y clock_trunk_centre]
set centre_pin_buffer [pin_driver $centre_buffer clock_pins_centre]
$centre_pin disconnect
$centre_pin connect [output_net $centre_pin_buffer]
lappend trunk_nets [output_net $centre_buffer] [output_net $centre_pin_buffer]
set trunk_nets [lsort -unique $trunk_nets]

create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Taps of the top's registers by region
# Each sink joins the nearest anchor: a trunk buffer, or a point of the
# outer strips level with the middle channel or under the port. Each
# region's tap stands at the middle of its sinks and is fed from the trunk
# buffer nearest to it.
set feeders {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { lappend feeders $inst }
}
set anchors {}
foreach inst $feeders {
  lassign [$inst getLocation] x y
  lappend anchors [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set south_y [expr {$channel / 2}]
foreach x [concat $column_x [list $port_x]] {
  lappend anchors [list $x $north_y] [list $x $south_y]
}
# The outer strips hold the ingress and egress, the largest register
# groups, so they get an anchor every strip_anchor_step and shallow trees.
for {set y $south_y} {$y <= $north_y} {set y [expr {$y + $strip_anchor_step}]} {
  lappend anchors [list [expr {$channel / 2}] $y] [list [expr {$die_x1 - $channel / 2}] $y]
}
# Port registers take taps of their own
# A register that takes a stream port's data is clocked port_margin ahead
# of the others, which buys the hold of the port's zero minimum delay, and
# is kept apart from the deep trees of its region.
proc takes_port {clock_iterm} {
  set inst [$clock_iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { return 0 }
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { return [takes_port $iterm] }
    }
    return 0
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL"} { return [llength [[$data getNet] getBTerms]] }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} { return 1 }
  }
  return 0
}

set regions {}
set port_taps {}
foreach iterm $sinks {
  lassign [pin_location $iterm] x y
  set best 0
  set best_distance ""
  set index 0
  foreach anchor $anchors {
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {[takes_port $iterm]} { set best "${best}_port" }
  dict lappend regions $best [list $iterm $x $y]
}

set taps {}
foreach index [lsort [dict keys $regions]] {
  set members [dict get $regions $index]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  # The tap stands on the sink nearest the middle, which lies in a channel
  set spot ""
  foreach member $members {
    set distance [expr {abs([lindex $member 1] - $mean_x) + abs([lindex $member 2] - $mean_y)}]
    if {$spot eq "" || $distance < [lindex $spot 0]} { set spot [list $distance [lindex $member 1] [lindex $member 2]] }
  }
  set feeder ""
  foreach inst $feeders {
    lassign [$inst getLocation] x y
    set distance [expr {abs([ord::dbu_to_microns $x] - $mean_x) + abs([ord::dbu_to_microns $y] - $mean_y)}]
    if {$feeder eq "" || $distance < [lindex $feeder 0]} { set feeder [list $distance $inst] }
  }
  set master [expr {[dict get $::inverted [lindex $feeder 1]] ? $tap_inverter : $tap_master}]
  set tap [add_buffer $master clock_tap_$index [lindex $spot 1] [lindex $spot 2]]
  [$tap findITerm A] connect [output_net [lindex $feeder 1]]
  foreach member $members {
    [lindex $member 0] disconnect
    [lindex $member 0] connect [output_net $tap]
  }
  lappend taps $tap
  if {[string match *_port $index]} { lappend port_taps $tap }
  puts [format "Tap %s: %d sinks around %.1f %.1f um, fed by %s %.1f um away" $index [llength $members] $mean_x $mean_y [[lindex $feeder 1] getName] [lindex $feeder 0]]
}

# Clock gates drive their registers unbuffered
# A tree behind a gate of 32 registers took three buffer levels, which put
# those registers 170 ps after the rest of their tap at FF. The gates are
# sized up to drive their group directly, and only a gate with more than
# gate_fanout registers, or with registers spread over more than gate_span
# um (width plus height), gets a tree. Two gates of ICGx8DC whose 32
# registers spread over 82 and 100 um read 101 and 106 ps of clock slew at
# TT, against 60 (top run 68).
set gate_master [[ord::get_db] findMaster $gate_cell]
# Width plus height of the box round a net's register pins, in um
proc sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $::gate_master
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    if {[llength [$gated getITerms]] > $::gate_fanout + 1 || [sink_span $gated] > $::gate_span} { lappend found $gated }
    lappend found {*}[gated_nets $gated]
  }
  return $found
}
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [output_net $tap] {*}[gated_nets [output_net $tap]]
}
set reg_root [[$block findBTerm reg_clk] getNet]
lappend tree_nets $reg_root {*}[gated_nets $reg_root]
puts "Nets given to the tree builder: [llength $tree_nets]"
