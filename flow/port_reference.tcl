# Port budget references

# Sign-off takes each clock's port budgets against the register nearest the
# mean arrival of its tree, one corner a session. The layout tool's own copy
# of that search picked u_ingress.desc_data[11] on the released top at SS,
# where sign-off picked u_egress.g_north_store[1] (q_tready +49.0 ps against
# +4.7 ps), so this session runs in OpenROAD, as sign-off does, and writes
# the registers it picks for the layout tool to take.
#
# Environment: REFERENCE_CORNER, REFERENCE_DEF, REFERENCE_LEFS, REFERENCE_SPEF,
# REFERENCE_LIBS (the corner's Liberty, block views included),
# REFERENCE_SDC (space separated), REFERENCE_OUT.

set_thread_count 1
suppress_message STA 1212

# Read the corner's views, the layout and its extraction
foreach lib $::env(REFERENCE_LIBS) { read_liberty $lib }
foreach lef $::env(REFERENCE_LEFS) { read_lef $lef }
read_def $::env(REFERENCE_DEF)
read_spef $::env(REFERENCE_SPEF)

# Read the constraints after the tree
set ::clock_tree_built 1
foreach sdc $::env(REFERENCE_SDC) { read_sdc $sdc }

# Write each clock's reference register and its clock arrival
# The arrival is the rising edge's, early and late, in ps after the edge.
if {![array exists ::clock_arrival::chosen]} { error "the constraints took no reference register" }
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open $::env(REFERENCE_OUT) w]
puts $out "# Port budget references at $::env(REFERENCE_CORNER), written by flow/port_reference.tcl from [file tail $::env(REFERENCE_DEF)]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {found time} [::clock_arrival::edges $vertex rise $side] {
      lassign $found name corner edge
      if {$name eq $clock && $edge eq "rise"} { dict set arrival $side [format %.3f [expr {$time * 1e12}]] }
    }
    if {![dict exists $arrival $side]} { error "no $side arrival of $clock at $pin" }
  }
  puts $out "set port_reference($clock) {$pin}"
  puts $out "set port_reference_arrival($clock) {[dict get $arrival min] [dict get $arrival max]}"
  puts "Reference of $clock at $::env(REFERENCE_CORNER): $pin, arrival [dict get $arrival min] to [dict get $arrival max] ps"
}
close $out
