# Flat timing across the hierarchy

proc fail {message} {
  puts "flat-timing: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} { fail "$what $path not found" }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
if {$corner ni {ss ff}} { fail "FLAT_CORNER must be ss or ff, not '$corner'" }
if {$mode ni {func shift}} { fail "FLAT_MODE must be func or shift, not '$mode'" }
set upper [string toupper $corner]
set label "$corner $mode"

set top_netlist [require_file [setting TOP_NETLIST] "top netlist"]
set slice_netlist [require_file [setting SLICE_NETLIST] "slice netlist"]
set centre_netlist [require_file [setting CENTRE_NETLIST] "centre netlist"]
set sdcs [setting FLAT_SDC constraints/kvb_top.$mode.sdc]
foreach sdc $sdcs { require_file $sdc "constraints" }
set database [setting FLAT_DATABASE $top_netlist]
set report_dir [setting FLAT_REPORTS build/checks/flat_timing]
file mkdir $report_dir

# Parasitics of every level, or none
set top_spef [setting TOP_SPEF]
set slice_spef [setting SLICE_SPEF]
set centre_spef [setting CENTRE_SPEF]
if {($top_spef eq "") != ($slice_spef eq "") || ($top_spef eq "") != ($centre_spef eq "")} {
  fail "give the parasitics of every level (TOP_SPEF '$top_spef', SLICE_SPEF '$slice_spef', CENTRE_SPEF '$centre_spef')"
}
set extracted [expr {$top_spef ne ""}]
if {$extracted} {
  require_file $top_spef "top parasitics"
  require_file $slice_spef "slice parasitics"
  require_file $centre_spef "centre parasitics"
  set kind "sign-off"
} else {
  set kind "estimate"
  puts "flat-timing: $label without parasitics and with ideal clocks, an estimate and not sign-off"
}

# Read the views of this corner
# OpenROAD builds its database from the cell views, so it needs the LEFs that sta goes without.
puts "flat-timing: $label reading the $upper libraries"
if {[info commands read_lef] ne ""} {
  read_lef [require_file [setting TECH_LEF] "technology LEF"]
  foreach lef [setting SC_LEF] { read_lef $lef }
  foreach lef [setting MACRO_LEFS] { read_lef $lef }
}
set cell_libs [setting LIB_$upper]
if {$cell_libs eq ""} { fail "LIB_$upper is not set" }
foreach lib $cell_libs { read_liberty $lib }
foreach lib [setting REPAIR_LIB_$upper] { read_liberty $lib }
foreach lib [setting MACRO_LIBS_$upper] { read_liberty $lib }

# Read the netlists and link the top
# The partition netlists are read last, so that their modules replace any stub in the top netlist.
puts "flat-timing: $label reading $top_netlist, $slice_netlist and $centre_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
read_verilog $centre_netlist

# Keep the hierarchy in OpenROAD, which reads a block's parasitics by path only into a hierarchical design
if {[info commands read_lef] ne ""} {
  link_design -hier kvb_top
} else {
  link_design kvb_top
}

# Find the partition instances by the top netlist, since OpenROAD keeps no hierarchical cells
set stream [open $top_netlist]
set text [read $stream]
close $stream
set slices [lmap {line name} [regexp -all -inline -line {^\s*kvb_slice\s+\\?(\S+)\s*\(} $text] { set name }]
set centres [lmap {line name} [regexp -all -inline -line {^\s*kvb_centre\s+\\?(\S+)\s*\(} $text] { set name }]
if {[llength $slices] != 8} { fail "found [llength $slices] instances of kvb_slice in $top_netlist, not 8" }
if {[llength $centres] != 1} { fail "found [llength $centres] instances of kvb_centre in $top_netlist, not 1" }
foreach instance [concat $slices $centres] {
  if {![llength [get_cells -quiet $instance/*]]} { fail "$instance holds no cells after linking" }
}

# Read the parasitics, each partition's once for each instance
if {$extracted} {
  puts "flat-timing: $label reading $top_spef"
  read_spef $top_spef
  foreach slice $slices {
    puts "flat-timing: $label reading $slice_spef for $slice"
    read_spef -path $slice $slice_spef
  }
  foreach centre $centres {
    puts "flat-timing: $label reading $centre_spef for $centre"
    read_spef -path $centre $centre_spef
  }

  # Refuse nets that the parasitics leave out
  # A driver whose net has no load has no wire to extract, so only drivers
  # with loads count (the centre's unused adder outputs, such as
  # u_mask_arbiter._07551_/CON, are the 574 of the release run).
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "$label: cannot read the parasitic annotation report"
  }
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set section none; continue }
    if {[regexp {^Found} $line]} { set section ""; continue }
    if {$section ne "none" || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} { fail "$label: cannot find the unannotated driver [string trim $line]" }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    if {[llength $loads]} { incr unannotated } else { incr unloaded }
  }
  if {$unannotated + $unloaded != $listed} {
    fail "$label: read $unannotated loaded and $unloaded unloaded unannotated drivers of $listed listed"
  }
  if {$unannotated || $partial} {
    fail "$label: $unannotated drivers with loads without parasitics and $partial only partly annotated"
  }
  puts "flat-timing: $label $unloaded drivers without loads and without parasitics left out"
  puts "flat-timing: $label parasitics cover every driver"
}

# Read the constraints
# The routed clock tree is timed as built, so port budgets follow its mean arrival.
set ::clock_tree_built $extracted
set references [setting FLAT_REFERENCES]
if {$references ne ""} {
  # Move the port budgets as sign-off reads them
  # The layout tool reads a -reference_pin at the register's early arrival
  # with a reconvergence credit, and the register nearest the flat design's
  # mean lies in a partition, so the budgets are moved by the late and early
  # arrivals of the top's sign-off reference register instead.
  source flow/lib/timing.tcl
  require_file $references "port references"
  set moved [reference_constraints $references $sdcs $report_dir/${corner}_$mode.sdc]
  puts "flat-timing: $label reading $sdcs with the port references of $references"
  read_sdc $moved
} else {
  foreach sdc $sdcs {
    puts "flat-timing: $label reading $sdc"
    read_sdc $sdc
  }
}
if {$extracted} { set_propagated_clock [all_clocks] }

# Derate the typical-only SRAM views as the slice's own constraints do
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# Report slack
puts "flat-timing: $label timing kvb_top of $database with [llength $slices] slices and [llength $centres] centre"
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e20} { fail "$label: no constrained $check path" }
  lappend figures [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
lassign $figures setup_wns setup_tns hold_wns hold_tns

set report "$report_dir/${corner}_$mode.rpt"
set stream [open $report w]
puts $stream "Flat timing of kvb_top, $label, $kind"
puts $stream "database $database"
puts $stream "constraints $sdcs"
puts $stream "netlists $top_netlist $slice_netlist $centre_netlist"
puts $stream "parasitics [expr {$extracted ? "$top_spef $slice_spef $centre_spef" : "none"}]"
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

puts [format "FLAT %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $corner $mode $kind $setup_wns $setup_tns $hold_wns $hold_tns]
