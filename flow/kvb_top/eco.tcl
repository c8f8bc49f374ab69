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

# Ties in groups along each partition edge
# With one tie a pin, the 512 result-chain inputs of slices 3 and 7 each had
# a tie and a via stack from M1 to the M6 pin beside the west edge, and 273
# of those nets crossed the west mouth of the middle channel, where the
# router left most of its violations (top run 57). Ties of one constant that
# hold pins on one edge of one partition are taken in runs of tie_group
# along the edge: the middle tie of each run keeps all of the run's pins,
# and its net is kept from repair, which would give each pin its own tie
# again. A tie output has no load limit in the libraries or the constraints.
proc tie_load_side {load} {
  set partition [$load getInst]
  set pin [$load getBBox]
  set edge [$partition getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  return [list $side [expr {$side < 2 ? $y : $x}]]
}
set runs [dict create]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} continue
    lassign [tie_load_side $load] side along
    dict lappend runs [list [[$load getInst] getName] $side [[$inst getMaster] getName]] [list $along $inst $net]
  }
}
set kept 0
set removed 0
dict for {key ties} $runs {
  set ties [lsort -real -index 0 $ties]
  for {set first 0} {$first < [llength $ties]} {incr first $tie_group} {
    set run [lrange $ties $first [expr {$first + $tie_group - 1}]]
    lassign [lindex $run [expr {[llength $run] / 2}]] along keeper keeper_net
    foreach tie $run {
      lassign $tie along inst net
      if {$inst eq $keeper} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $keeper_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    $keeper_net setDoNotTouch 1
    incr kept
  }
}
puts "Ties of partition pins in runs of $tie_group: $kept kept, $removed removed"
