# kvb_top placement repair

# Repair slew, load and fanout
repair_design


# Repair setup
# Swap no pins, so that no cone of logic is rebuilt across registers, which
# sign-off pairs by name, and keep the port buffers.
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal

# Ties beside the partition pins they hold
# Repair puts each tie next to its load's origin, which for a partition is
# its lower left corner: the 257 ties of the result-chain inputs of slices 3
# and 7 stood at those corners and drew 10.8 mm of wire up the west strip
# (top run 22). Each tie that holds partition pins moves just outside the
# edge nearest to the first of them, after the last repair here; detailed
# placement then legalizes it.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set spot {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach load [$net getITerms] {
      set partition [$load getInst]
      if {![[$partition getMaster] isBlock]} continue
      set pin [$load getBBox]
      set edge [$partition getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set step [ord::microns_to_dbu 1.0]
      set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set spot [list [expr {[$edge xMin] - 2 * $step}] $y] }
        1 { set spot [list [expr {[$edge xMax] + $step}] $y] }
        2 { set spot [list $x [expr {[$edge yMin] - 2 * $step}]] }
        3 { set spot [list $x [expr {[$edge yMax] + $step}]] }
      }
      break
    }
    if {[llength $spot]} break
  }
  if {[llength $spot]} {
    $inst setLocation {*}$spot
    incr moved
    # A tie inside a unit's strip joins that unit, or legalizing pushes it
    # out of the strip again
    lassign $spot x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && [$inst getGroup] eq "NULL"} {
          [$block findGroup [string map {_region _group} [$region getName]]] addInst $inst
        }
      }
    }
  }
}
puts "Ties moved beside their partition pins: $moved"
