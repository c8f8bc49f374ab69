# Clock relation at the top's boundary (design review B-4)

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting CLOCK_CORNER]
if {$corner ni {ss tt ff}} { fail "CLOCK_CORNER must be ss, tt or ff, not '$corner'" }
set stage [setting CLOCK_STAGE 11_clock_window]
set database [build_path $stage.odb]
set spef [build_path $stage.spef]

# Take the window from the override or from the ECO's constraints
set window_sdc [setting CLOCK_WINDOW_SDC eco/clock_window/clock_window.sdc]
set window [setting CLOCK_WINDOW]
if {$window ne ""} {
  set window_source "CLOCK_WINDOW"
} else {
  if {![file isfile $window_sdc]} { fail "no window file $window_sdc and no CLOCK_WINDOW" }
  set stream [open $window_sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set\s+reg_clk_window\s+(\S+)\s*$} $text -> window]} {
    fail "$window_sdc sets no reg_clk_window"
  }
  set window_source $window_sdc
}
if {![string is double -strict $window] || $window < 0} { fail "window '$window' is not a number of ps at or above 0" }
set edges [list [expr {-$window}] [expr {$window}]]

# Time every listed offset and both window edges
set offsets [lsort -real -unique [concat [setting CLOCK_OFFSETS] $edges]]
foreach offset $offsets {
  if {![string is double -strict $offset]} { fail "offset '$offset' is not a number of ps" }
}

# Read the routed top and its extraction
foreach path [list $database $spef] {
  if {![file isfile $path]} { fail "$path not found" }
}
puts "clock-relation: $corner timing $database with $spef"
load_corners [list $corner]
load_stage $stage
read_spef -corner $corner $spef
set ::clock_tree_built 1

# Read the base constraints alone
# The window file's added uncertainty is left out, because the offset
# itself stands for the skew between the two clocks.
read_constraints
set_propagated_clock [all_clocks]

# Worst slack of the paths from clock a to clock b, or fail
proc crossing_slack {from to type} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type -group_path_count 1]
  if {![llength $paths]} { fail "no $type path from $from to $to" }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { fail "no slack on the $type path from $from to $to" }
  return $slack
}

# Print the table
# An offset stands for the integrator's divider delay on reg_clk against clk
# at the block's pins. The AXI4-Lite port budgets move with reg_clk, so only
# the crossings change.
set columns {"core>reg setup" "core>reg hold" "reg>core setup" "reg>core hold"}
puts "clock-relation: $corner window -$window to +$window ps from $window_source"
puts [format "clock-relation: %-6s %-10s %14s %14s %14s %14s" corner "offset ps" {*}$columns]
set failures {}
set worst {setup 1e30 hold 1e30}
foreach offset $offsets {
  set_clock_latency -source $offset [get_clocks reg_clk]
  set row {}
  foreach {from to} {core_clk reg_clk reg_clk core_clk} {
    foreach type {max min} { lappend row [crossing_slack $from $to $type] }
  }
  set edge [expr {$offset == [lindex $edges 0] || $offset == [lindex $edges 1]}]
  puts [format "clock-relation: %-6s %-10s %14.1f %14.1f %14.1f %14.1f%s" \
    $corner [format %+g $offset] {*}$row [expr {$edge ? "  window edge" : ""}]]
  if {!$edge} continue

  # Judge the crossings at the window edges
  foreach slack $row column $columns {
    set check [lindex $column end]
    if {$slack < [dict get $worst $check]} { dict set worst $check $slack }
    if {$slack < 0} {
      lappend failures [format "clock-relation: FAIL %s offset %+g ps %s slack %.1f ps" $corner $offset $column $slack]
    }
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  exit 1
}
puts [format "clock-relation: PASS %s window -%s to +%s ps on %s, worst setup %.1f ps, worst hold %.1f ps" \
  $corner $window $window $database [dict get $worst setup] [dict get $worst hold]]
