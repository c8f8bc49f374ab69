# Scan swap, stitching and scan enable tree

# Net of a port, made if synthesis left the port unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its mux-D scan twin, scan enable connected
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend others "[$inst getName] ([$master getName])"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { fail "no scan twin SDFHx${drive}_ASAP7_75t_$flavour" }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      lappend connections $pin [$iterm getNet]
    }

    # Carry the placement group over to the twin
    # A new instance belongs to no group, so without this every swapped
    # flop would leave its unit's region.
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $scan }
    foreach {pin net} $connections {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    loop_scan_input $scan
    incr swapped
  }
  if {[llength $others]} {
    fail "flops without a scan twin: [lrange $others 0 9]"
  }
  global_connect
  puts "Swapped $swapped flops for scan flops"
  return $swapped
}

# Hold a scan input on its own flop's output until the chains are stitched
# Until then, an open scan input would stand as an unconstrained endpoint.
proc loop_scan_input {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  [$inst findITerm SI] connect $net
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} { return $clock_port_of($start) }
  set port ""
  for {set depth 0} {$depth < 32 && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq ""} break
    set net $next
  }
  set clock_port_of($start) $port
  return $port
}

# Scan flops by clock port, each as {x y instance}
proc scan_flops_by_clock {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
    if {$port eq ""} { fail "scan flop [$inst getName] has no clock port" }
    lassign [$inst getLocation] x y
    dict lappend found $port [list $x $y $inst]
  }
  return $found
}

# Order flops in bands along one axis, alternating direction in each band
proc serpentine {flops band axis {reverse 0}} {
  set other [expr {1 - $axis}]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop $axis] / $band}] $flop
  }
  set order {}
  set forward [expr {!$reverse}]
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index $other [dict get $bands $key]]
    if {!$forward} { set members [lreverse $members] }
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  if {$reverse} { return [lreverse $order] }
  return $order
}

# Split flops into chains of equal length, each running up its left half and down its right half, or the other way round from the north
proc chains_by_location {flops count band {from_north 0}} {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set first [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1 $from_north]
    set second [serpentine [lrange $members $half end] $band 1 [expr {!$from_north}]]
    lappend chains [concat $first $second]
  }
  return $chains
}

# Connect one chain of scan cells from its input net to its output port
proc stitch_chain {input_net flops output_port} {
  set block [ord::get_db_block]
  set net $input_net
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  connect_output $net $output_port
}

# Remove a net that drives nothing, with the tie cells and buffers behind it
# Synthesis drives a constant output through a buffer from a tie cell. Left
# in place, that buffer keeps the port's name and fights the chain's output.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# Drive an output port from a net, taking it off its old driver
proc connect_output {net port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  if {[llength [$net getBTerms]]} {
    # Names without brackets, which readers would take for bus bits: with
    # scan_out[1]_buffer, sign-off's extraction left the nets around the
    # buffer without parasitics (centre, top run 37)
    set stem [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
    set port_side [odb::dbNet_create $block "${stem}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_side
    set net $port_side
  }
  $bterm connect $net
}

# Split loads {x y ...} into groups of at most fanout, halving each set
# across its longer side until it fits
proc bisect_loads {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lsort -integer -index $axis $loads]
  # Whole groups on the first side, so that only the last group is short
  set half [expr {(([llength $ordered] + 1) / 2 + $fanout - 1) / $fanout * $fanout}]
  if {$half >= [llength $ordered]} { set half [expr {[llength $ordered] / 2}] }
  return [concat [bisect_loads [lrange $ordered 0 [expr {$half - 1}]] $fanout] \
                 [bisect_loads [lrange $ordered $half end] $fanout]]
}

# Buffer tree for the scan enable, clustered by location
# A block's setup may set scan_enable_clusters to bisect: its loads are then
# grouped by halving across the longer side, instead of in the serpentine
# order. At the top, whose loads lie along thin channels, a serpentine row
# held loads across the whole die, and nets of the tree spanned up to 650 um.
proc buffer_scan_enable {fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set root [port_net scan_en]
  set bisect [expr {[info exists ::scan_enable_clusters] && $::scan_enable_clusters eq "bisect"}]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set level 0
  set count 0
  set tree_nets {}
  while {[llength $loads] > $fanout} {
    if {$bisect} {
      set groups [bisect_loads $loads $fanout]
    } else {
      set ordered [serpentine $loads [ord::microns_to_dbu 10.8] 1]
      set groups {}
      for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        lappend groups [lrange $ordered $first [expr {$first + $fanout - 1}]]
      }
    }
    set next {}
    foreach group $groups {
      set name "scan_en_tree_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      # The net takes a name of its own: a net named as its driver made
      # sign-off's extraction leave all 263 nets of the top's tree without
      # parasitics (top run 63)
      set net [odb::dbNet_create $block "${name}_net"]
      lappend tree_nets $net
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 2] connect $net
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set loads $next
    incr level
  }
  foreach load $loads { [lindex $load 2] connect $root }
  global_connect
  puts "Scan enable tree: $count buffers in $level levels"
  if {[info exists ::scan_enable_max_wire]} {
    repair_scan_enable [concat [list $root] $tree_nets] $::scan_enable_max_wire
  }
}

# Repeaters on the enable tree's long nets, and on no other net
# The placement estimates time signal nets on the block's estimate layer,
# while the router, which sees no timing on these nets, leaves them on the
# lower layers: a BUFx4 net of 650 um read 4.9 ns of slew in sign-off's
# extraction of top run 64 and 95 ps in the estimates, and repeaters every
# 80 um placed on M5's resistance still left 504 pins over (top run 68). The
# repair estimates these nets on scan_enable_wire_layer where a block's setup
# gives one.
proc repair_scan_enable {nets max_wire} {
  if {[info exists ::scan_enable_wire_layer]} {
    set_wire_rc -signal -layer $::scan_enable_wire_layer
  }
  estimate_parasitics -placement
  repair_design_on_nets $nets -max_wire_length $max_wire
  if {[info exists ::scan_enable_wire_layer]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::signal_wire_layer]} {
      set_wire_rc -signal -layer $::signal_wire_layer
    }
    estimate_parasitics -placement
  }
  puts "Scan enable tree repaired to wires of at most $max_wire um"
}
