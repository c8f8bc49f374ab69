# kvb_top: port registers into sign-off's window
#
# Sign-off holds each clock's port registers (those on a path from an input
# port or to an output port) within 5% of the period of their own mean
# arrival: 55.5 ps for core_clk. The taps aim their registers at the aim as
# a whole, and an early register inside a tap stays early: in top run 68,
# 68 of 1,204 port registers stood outside the window at SS, the worst
# 92 ps before the mean (u_egress.info_read[1]), and none after it. Here
# each port register that stands more than port_trim_limit before the mean
# gets delay buffers on a branch of its own, which bring it to about
# port_trim_aim before the mean; a register that takes an input port's data
# stays early of the mean for the hold of the port's zero minimum delay.
# Registers of one clock net that need the same number of buffers share one
# chain, placed at their middle.

estimate_parasitics -placement

# Port registers of core_clk
set scan_ports [get_ports -quiet {scan_en scan_in*}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $scan_ports $port] >= 0} continue
  lappend data_inputs $port
}
set ::port_cells [dict create]
# A port among the ends has no cell, and is passed over
proc add_port_cells {objects} {
  foreach object $objects {
    if {[catch {get_cells -of_objects $object} cell] || ![llength $cell]} continue
    dict set ::port_cells [get_full_name $cell] 1
  }
}
add_port_cells [get_fanout -from $data_inputs -endpoints_only -flat]
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}
add_port_cells [get_fanin -to $data_outputs -startpoints_only -flat]
set port_pins {}
set port_times {}
foreach iterm [register_clock_pins $root] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {![dict exists $::port_cells $name]} continue
  set time [clock_arrival $iterm]
  if {$time eq ""} continue
  lappend port_pins $iterm
  lappend port_times $time
}
if {![llength $port_pins]} { fail "no port registers of core_clk found" }
set port_mean [mean $port_times]
puts [format "Port registers of core_clk: %d, mean arrival %.1f ps, %.1f to %.1f ps" \
  [llength $port_pins] $port_mean [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]

# Chains for the early ones
set groups [dict create]
foreach iterm $port_pins time $port_times {
  set early [expr {$port_mean - $time}]
  if {$early <= $port_trim_limit} continue
  set count [expr {max(1, int(round(($early - $port_trim_aim) / $chain_step)))}]
  dict lappend groups [list [$iterm getNet] $count] $iterm
}
set trim_master [[ord::get_db] findMaster $delay_buffer]
set chains 0
set trimmed 0
set ahead 0

# Registers of one chain in groups of at most port_trim_group, split across
# the longer side. One BUFx4 at the end of a chain for all 32 registers of a
# gate, which stand 44 um apart, gave them 89.6 ps of clock slew at TT
# against 60 (top run 69, 64 pins).
proc trim_clusters {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set points {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $ordered] / 2}]
  return [concat [trim_clusters [lrange $ordered 0 [expr {$half - 1}]] $limit] \
                 [trim_clusters [lrange $ordered $half end] $limit]]
}

# A chain of count delay buffers from net from, standing at x y; returns
# the net at its end
proc trim_chain {from count x y} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set name "port_trim_${::trim_chain_count}_$i"
    set buffer [odb::dbInst_create $block $::trim_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set from $out
  }
  incr ::trim_chain_count
  return $from
}
set ::trim_chain_count 0
set ::trim_master $trim_master

dict for {key members} $groups {
  lassign $key net count
  # Every load of the net is trimmed alike: the chain goes ahead of the
  # net's driver, a gate or a buffer, which then drives its registers as
  # before the trim.
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set driver_input ""
  if {[llength $loads] == [llength $members]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { set driver_input [$inst findITerm CLK] }
      if {[string match BUF* $master]} { set driver_input [$inst findITerm A] }
    }
  }
  if {$driver_input ne "" && $driver_input ne "NULL"} {
    lassign [[$driver_input getInst] getLocation] x y
    set end [trim_chain [$driver_input getNet] $count $x $y]
    $driver_input disconnect
    $driver_input connect $end
    incr chains
    incr ahead
    incr trimmed [llength $members]
    continue
  }
  foreach cluster [trim_clusters $members $port_trim_group] {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set end [trim_chain $net $count $x $y]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $end
    }
    incr chains
    incr trimmed [llength $cluster]
  }
}
puts "Port registers delayed: $trimmed, on $chains chains ($ahead ahead of a gate or buffer)"
global_connect
detailed_placement
estimate_parasitics -placement

# The window as it stands now
set port_times {}
foreach iterm $port_pins {
  set time [clock_arrival $iterm]
  if {$time ne ""} { lappend port_times $time }
}
set port_mean [mean $port_times]
set outside 0
foreach time $port_times {
  if {abs($time - $port_mean) > $port_window} { incr outside }
}
puts [format "Port registers after the trim: mean %.1f ps, %.1f to %.1f ps, %d outside +-%.1f ps" \
  $port_mean [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $outside $port_window]
