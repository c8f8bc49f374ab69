# Routing capacity and demand of the top's strips

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} { fail "no global route to measure" }
set gcell_x [$gcells getGridX]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]

# Find the slice columns and rows
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvb_slice"} continue
  set box [$inst getBBox]
  lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
if {[llength $slice_boxes] != 8} { fail "found [llength $slice_boxes] slices, not 8" }
set columns [lsort -real -unique [lmap box $slice_boxes { lindex $box 0 }]]
set column_ends [lsort -real -unique [lmap box $slice_boxes { lindex $box 2 }]]
set rows [lsort -real -unique [lmap box $slice_boxes { lindex $box 1 }]]
set row_ends [lsort -real -unique [lmap box $slice_boxes { lindex $box 3 }]]
lassign $rows south_y0 north_y0
lassign $row_ends south_y1 north_y1

# Strips as {name direction x0 y0 x1 y1}
set strips [list \
  [list north horizontal 0 $north_y1 $die_x1 $die_y1] \
  [list middle horizontal 0 $south_y1 $die_x1 $north_y0] \
  [list south horizontal 0 0 $die_x1 $south_y0] \
  [list west vertical 0 0 [lindex $columns 0] $die_y1] \
  [list east vertical [lindex $column_ends end] 0 $die_x1 $die_y1]]
for {set gap 1} {$gap < 4} {incr gap} {
  lappend strips [list "gap $gap" vertical [lindex $column_ends [expr {$gap - 1}]] 0 [lindex $columns $gap] $die_y1]
}
lappend strips [list "over a slice" vertical [lindex $columns 0] $north_y0 [lindex $column_ends 0] $north_y1]

# Count the tracks of a layer across a strip, and the share of them that
# supply wires and via stacks block
# The router takes a track out of every gcell that a shape touches, so a
# shape counts by the gcells it reaches along the strip.
proc strip_tracks {layer direction x0 y0 x1 y1 gcell} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {$direction eq "horizontal"}]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set lo [ord::microns_to_dbu [expr {$horizontal ? $y0 : $x0}]]
  set hi [ord::microns_to_dbu [expr {$horizontal ? $y1 : $x1}]]
  set along_lo [ord::microns_to_dbu [expr {$horizontal ? $x0 : $y0}]]
  set along_hi [ord::microns_to_dbu [expr {$horizontal ? $x1 : $y1}]]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  # Collect the supply shapes on this layer within the strip
  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          set from [expr {max([$box xMin], $along_lo)}]
          set to [expr {min([$box xMax], $along_hi)}]
          set across [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        } else {
          set from [expr {max([$box yMin], $along_lo)}]
          set to [expr {min([$box yMax], $along_hi)}]
          set across [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
        if {$to <= $from} continue
        lappend covered [list {*}$across [expr {($to - 1) / $gcell - $from / $gcell + 1}]]
      }
    }
  }
  set covered [lsort -integer -index 0 $covered]

  # Sum the covered length of each track as a share of the strip
  set total 0
  set blocked 0.0
  set span [expr {double(($along_hi - $along_lo) / $gcell)}]
  foreach track $positions {
    if {$track < $lo || $track > $hi} continue
    incr total
    set length 0
    foreach range $covered {
      if {[lindex $range 0] > $track} break
      if {$track < [lindex $range 1]} { incr length [lindex $range 2] }
    }
    set blocked [expr {$blocked + min(1.0, $length / $span)}]
  }
  return [list $total [expr {round($blocked)}]]
}

# Capacity of each strip, layer by layer
set report [open [report_path route_budget.rpt] w]
puts $report "Tracks across each strip, less supply shapes and the router's layer adjustment"
puts $report [format "%-13s %-5s %6s %6s %6s %6s %6s" strip layer tracks supply free adjust usable]
foreach strip $strips {
  lassign $strip name direction x0 y0 x1 y1
  set sum 0
  # Slices obstruct every layer below M7
  set layer_names [expr {$name eq "over a slice" ? {M7} : {M2 M3 M4 M5 M6 M7}}]
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    if {[string tolower [$layer getDirection]] ne $direction} continue
    lassign [strip_tracks $layer $direction $x0 $y0 $x1 $y1 $gcell] total blocked
    set free [expr {$total - $blocked}]
    set adjustment [dict get $route_adjustments $layer_name]
    set usable [expr {int($free * (1.0 - $adjustment))}]
    incr sum $usable
    puts $report [format "%-13s %-5s %6d %6d %6d %6.2f %6d" $name $layer_name $total $blocked $free $adjustment $usable]
  }
  puts $report [format "%-13s %-5s %6s %6s %6s %6s %6d" $name all "" "" "" "" $sum]
}
puts "Capacity of [llength $strips] strips measured"

# Unit that drives a net, followed back through repair buffers
proc source_unit {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        regexp {^([a-z]+_)} [$bterm getName] -> prefix
        return "port $prefix"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "kvb_slice"} { return "slice [[$driver getMTerm] getName]" }
    if {[string match "u_*.*" $name]} { return [lindex [split $name .] 0] }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "top glue" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "top glue" }
    set net [$input getNet]
  }
  return "buffer chain"
}

# Name the bus of a net by the slice pins it reaches, or else by its source
proc net_bus {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "kvb_slice"} continue
    set pin [[$iterm getMTerm] getName]
    set row [expr {[string range [$inst getName] 8 end] < 4 ? "north" : "south"}]
    switch -glob $pin {
      qb_*     { return "query bus" }
      ld_in_*  { return "fill chain $row" }
      ld_*     { return "load chain hop" }
      rs_in_*  { return "result chain" }
      rs_out_* { return "result chain" }
      rs_*     { return "result control" }
      ps_*     { return "partial scores" }
      sc_*     { return "score command" }
      pv_*     { return "probabilities" }
      scan_*   { return "scan" }
      clk      { return "clock" }
      rst_n    { return "reset" }
    }
  }
  return "from [source_unit $net]"
}

# Pin positions of a net in microns
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# Cut lines: vertical lines through each slice column, horizontal lines
# through each row, and the same lines within the west and east strips
set cuts {}
foreach x0 $columns x1 $column_ends {
  lappend cuts [list "x [format %.0f [expr {($x0 + $x1) / 2}]]" x [expr {($x0 + $x1) / 2}] 0 $die_x1]
}
foreach y0 $rows y1 $row_ends {
  set y [expr {($y0 + $y1) / 2}]
  lappend cuts [list "y [format %.0f $y]" y $y 0 $die_x1]
  lappend cuts [list "y [format %.0f $y] west" y $y 0 [lindex $columns 0]]
  lappend cuts [list "y [format %.0f $y] east" y $y [lindex $column_ends end] $die_x1]
}
set middle_y [expr {($south_y1 + $north_y0) / 2}]
lappend cuts [list "y [format %.0f $middle_y] west" y $middle_y 0 [lindex $columns 0]]
lappend cuts [list "y [format %.0f $middle_y] east" y $middle_y [lindex $column_ends end] $die_x1]

# Count the nets that cross each cut, by bus
# A net crosses a vertical line if it has pins on both sides. For a cut
# within a strip, every pin must lie in that strip's span of x.
set demand [dict create]
set counted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set points [net_points $net]
  if {[llength $points] < 2} continue
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_lo [tcl::mathfunc::min {*}$xs]
  set x_hi [tcl::mathfunc::max {*}$xs]
  set y_lo [tcl::mathfunc::min {*}$ys]
  set y_hi [tcl::mathfunc::max {*}$ys]
  set bus ""
  foreach cut $cuts {
    lassign $cut name axis position span_lo span_hi
    if {$axis eq "x"} {
      if {$x_lo >= $position || $x_hi <= $position} continue
    } else {
      if {$y_lo >= $position || $y_hi <= $position} continue
      if {$x_lo < $span_lo - 1.0 || $x_hi > $span_hi + 1.0} continue
    }
    if {$bus eq ""} { set bus [net_bus $net] }
    dict incr demand [list $name $bus]
  }
  incr counted
}
puts "Demand of $counted nets counted at [llength $cuts] cuts"

puts $report ""
puts $report "Nets across each cut, by bus"
foreach cut $cuts {
  set name [lindex $cut 0]
  set buses {}
  dict for {key count} $demand {
    if {[lindex $key 0] eq $name} { lappend buses [list [lindex $key 1] $count] }
  }
  set total 0
  foreach entry [lsort -index 1 -integer -decreasing $buses] {
    lassign $entry bus count
    puts $report [format "%-16s %-24s %6d" $name $bus $count]
    incr total $count
  }
  puts $report [format "%-16s %-24s %6d" $name total $total]
}
close $report
puts "Route budget written to [report_path route_budget.rpt]"
