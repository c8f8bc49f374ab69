# Pin placement by query

# Bits of the ports that match a pattern, in port and bit order
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        lappend found $name
      }
    }
    if {![llength $found]} { fail "no port matches $pattern" }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Track positions (um) of a layer between lo and hi, clear of supply straps
proc free_tracks {layer_name lo hi {keep_out {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {2 * [$layer getPitch]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  foreach window $keep_out {
    lassign $window from to
    lappend blocked [list [ord::microns_to_dbu $from] [ord::microns_to_dbu $to]]
  }
  set lo [ord::microns_to_dbu $lo]
  set hi [ord::microns_to_dbu $hi]
  set free {}
  foreach track $tracks {
    if {$track < $lo || $track > $hi} continue
    set clear 1
    foreach range $blocked {
      if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $track }
  }
  return $free
}

# Positions for count pins spread evenly over the free tracks, at least two tracks apart
proc spread_positions {tracks count} {
  set usable {}
  for {set i 0} {$i < [llength $tracks]} {incr i 2} { lappend usable [lindex $tracks $i] }
  set available [llength $usable]
  if {$count > $available} { fail "$count pins need more than the $available free tracks" }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $available / 2 : int(round($i * ($available - 1.0) / ($count - 1)))}]
    lappend positions [ord::dbu_to_microns [lindex $usable $index]]
  }
  return $positions
}

# Place pins on one edge of the die at the given positions along it
proc place_edge_pins {names edge layer positions} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list $x0 $position] }
      east  { set location [list $x1 $position] }
      south { set location [list $position $y0] }
      north { set location [list $position $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}
