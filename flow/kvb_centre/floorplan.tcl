# kvb_centre floorplan

# Die and core
suppress_message PPL 70
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps at
# the die edges, as in the slice, so that the top's M7 straps join both.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Pins
# The west edge faces the west half of the middle channel and the east edge
# its east half, and every pin stands within pin_reach of the channel's
# centre line, on M4. Commands to the slices leave on both edges, one copy
# each: index 0 of each command port goes west and index 1 east.
set middle [expr {$die_height / 2}]

# The bits of a two-copy port that belong to one side
proc side_bits {patterns side} {
  set bits {}
  foreach pattern $patterns {
    set found [port_bits $pattern]
    set half [expr {[llength $found] / 2}]
    if {2 * $half != [llength $found]} { fail "$pattern has no two equal copies" }
    # port_bits gives bit order, so the lower half is copy 0
    if {$side == 0} {
      lappend bits {*}[lrange $found 0 [expr {$half - 1}]]
    } else {
      lappend bits {*}[lrange $found $half end]
    }
  }
  return $bits
}

# Interleave groups of pins, each spread over the whole band
proc interleave_lists {lists} {
  set keyed {}
  foreach bits $lists {
    set count [llength $bits]
    set index 0
    foreach bit $bits {
      lappend keyed [list [expr {($index + 0.5) / $count}] $bit]
      incr index
    }
  }
  return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

set commands {sc_valid sc_slot sc_branch sc_set sc_dual pv_valid pv_token pv_skip pv_prob pv_scale pv_slot pv_branch pv_first pv_last}
set west [interleave_lists [list \
  [port_bits {qb_in_*}] \
  [concat [port_bits {west_*}] [side_bits $commands 0]] \
  [port_bits {clk rst_n run scan_en}]]]
set east [interleave_lists [list \
  [port_bits {qb_out_*}] \
  [concat [port_bits {east_*}] [side_bits $commands 1]]]]

# Ports to the ingress, the egress and the registers
# The middle channel's west half carries the query bus, both halves' column
# sums and the commands to four slices, and its horizontal tracks
# overflowed between gap 1 and the centre in top run 24. The descriptors,
# the slot and query events and their answers, the registers' figures, and
# the result order and credits for the egress leave the south edge instead,
# for the empty south strip. The registers' figures come from the same
# table registers as the slot answers, so they leave beside them: with them
# on the north edge, 318 um away, the registers missed both outputs' budgets
# by up to 165 ps after placement.
set south [port_bits {desc_* slot_free k_complete_* v_written_* k_quiet query_load_* query_done_* query_busy grant_valid grant_dual busy_slots credits pairs_idle credit_return last_strobe last_first info_*}]
set x0 [expr {$core_margin + 1.0}]
set x1 [expr {$die_width - $core_margin - 1.0}]

# Scan pins on the south edge
# Each chain takes a quarter of the centre's width and starts and ends at
# its south end, so its two pins stand below that quarter, in windows that
# the other south pins leave free.
set windows {}
set quarter [expr {($x1 - $x0) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set spot [expr {$x0 + ($chain + 0.5) * $quarter}]
  set spots [spread_positions [free_tracks M5 [expr {$spot - 0.6}] [expr {$spot + 0.6}]] 2]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $spots
  lappend windows [list [expr {$spot - 0.9}] [expr {$spot + 0.9}]]
}
place_edge_pins $south south M5 [spread_positions [free_tracks M5 $x0 $x1 $windows] [llength $south]]
puts [format "Pins: %d south and 8 scan pins" [llength $south]]
set lo [expr {$middle - $pin_reach}]
set hi [expr {$middle + $pin_reach}]
place_edge_pins $west west M4 [spread_positions [free_tracks M4 $lo $hi] [llength $west]]
place_edge_pins $east east M4 [spread_positions [free_tracks M4 $lo $hi] [llength $east]]
puts [format "Pins: %d west, %d east, between %.1f and %.1f um" [llength $west] [llength $east] $lo $hi]

# Chain hops
# The load and result chains of both rows cross the centre from slice 2 to
# slice 1 (north, copy 0) and from slice 6 to slice 5 (south, copy 1). Each
# bit enters and leaves at the height of its pins on the slices, which stand
# at one height on both slice edges, so that it runs straight across on M6.
# A bit takes the free M6 track nearest that height, in order, at least two
# tracks from the last one. The south slices are mirrored.
set slice_master [[ord::get_db] findMaster kvb_slice]
if {$slice_master eq "NULL"} { fail "the centre's chain pins need the slice's abstract" }
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set gap [expr {$die_height - 2 * $slice_height}]
proc slice_pin_y {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { fail "the slice has no pin $name" }
  set box [$mterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hops {}
foreach {centre_in centre_out slice_out} {
  ld_in_valid ld_out_valid ld_out_valid
  ld_in_half ld_out_half ld_out_half
  ld_in_kind ld_out_kind ld_out_kind
  ld_in_slot ld_out_slot ld_out_slot
  ld_in_token ld_out_token ld_out_token
  ld_in_data ld_out_data ld_out_data
  rs_in_valid rs_out_valid rs_out_valid
  rs_in_data rs_out_data rs_out_data
} {
  set in_bits [port_bits $centre_in]
  set out_bits [port_bits $centre_out]
  set width [expr {[llength $in_bits] / 2}]
  for {set index 0} {$index < 2 * $width} {incr index} {
    set row [expr {$index / $width}]
    set bit [expr {$index % $width}]
    set name [expr {$width == 1 ? $slice_out : "$slice_out\[$bit\]"}]
    set y [slice_pin_y $slice_master $name]
    set y [expr {$row == 0 ? $slice_height + $gap + $y : $slice_height - $y}]
    lappend hops [list $y [lindex $in_bits $index] [lindex $out_bits $index]]
  }
}
set tracks [free_tracks M6 [expr {$core_margin + 0.5}] [expr {$die_height - $core_margin - 0.5}]]
set last -2
set west_names {}
set east_names {}
set heights {}
foreach hop [lsort -real -index 0 $hops] {
  lassign $hop y in_bit out_bit
  set target [ord::microns_to_dbu $y]
  set best [expr {$last + 2}]
  for {set index $best} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $target) <= abs([lindex $tracks $best] - $target)} { set best $index }
    if {[lindex $tracks $index] > $target} break
  }
  if {$best >= [llength $tracks]} { fail "no M6 track left for $in_bit" }
  set last $best
  lappend west_names $in_bit
  lappend east_names $out_bit
  lappend heights [ord::dbu_to_microns [lindex $tracks $best]]
}
place_edge_pins $west_names west M6 $heights
place_edge_pins $east_names east M6 $heights
set offsets [lmap hop [lsort -real -index 0 $hops] height $heights { expr {abs([lindex $hop 0] - $height)} }]
puts [format "Chain hops: %d bits on M6, at most %.3f um from their slice pins" [llength $heights] [tcl::mathfunc::max {*}$offsets]]
