# kvb_top floorplan

suppress_message PPL 70

# Die from the partitions' outlines
# Every gap between two partitions, and between a slice and the die edge,
# is one channel wide. The die is four slices, the centre and six channels
# across, and two slices and three channels high; the centre spans both
# rows and the middle channel between them.
set slice [[ord::get_db] findMaster kvb_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set centre [[ord::get_db] findMaster kvb_centre]
set centre_width [ord::dbu_to_microns [$centre getWidth]]
set centre_height [ord::dbu_to_microns [$centre getHeight]]
if {abs($centre_height - (2 * $slice_height + $channel)) > 0.01} {
  fail [format "the centre is %.3f um high, not two slices and a channel (%.3f um)" $centre_height [expr {2 * $slice_height + $channel}]]
}
set die_width [expr {4 * $slice_width + $centre_width + 6 * $channel}]
set die_height [expr {2 * $slice_height + 3 * $channel}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um from %.3f x %.3f um slices and a %.3f um wide centre" $die_width $die_height $slice_width $slice_height $centre_width]

# Left edge of slice column c (0 to 3, west to east)
proc column_x {column} {
  global channel slice_width centre_width
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  if {$column >= 2} { set x [expr {$x + $centre_width + $channel}] }
  return $x
}

# Slices
# The south row is mirrored so that every slice's inner edge faces the
# middle channel.
set column 0
foreach north $north_row south $south_row {
  set x [column_x $column]
  place_macro -macro_name $north -location [list $x [expr {$die_height - $channel - $slice_height}]] -orientation R0
  place_macro -macro_name $south -location [list $x $channel] -orientation MX
  incr column
}

# Centre, between the two middle columns
set centre_x0 [expr {[column_x 1] + $slice_width + $channel}]
set centre_x1 [expr {$centre_x0 + $centre_width}]
place_macro -macro_name u_centre -location [list $centre_x0 $channel] -orientation R0

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# Power grid
# Rails and M5 and M6 straps serve the cells in the channels. M7 straps
# run over the slices and join their M6 supply pins, and an M8 and M9 mesh
# carries power alone. The cut pitches keep the stacked vias apart.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal, so their straps stand at half the first pitch:
# at 32.4 um the VSS drop read 2.02% against the 2% allowed (top run 64).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {kvb_slice kvb_centre} -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen

# Unit places
# Left alone, the placer pulls the units toward the slices' pins and
# scatters them along the channels. Each unit is kept to its planned strip.
set inner_y0 [expr {$channel + $slice_height}]
set inner_y1 [expr {$inner_y0 + $channel}]
guide_unit u_egress [list [list [expr {$die_width - $channel}] 0 $die_width $die_height]]
guide_unit u_regs [list [list [expr {$die_width / 2 - $register_span}] [expr {$die_height - $channel}] [expr {$die_width / 2 + $register_span}] $die_height]]

# Query bus stages
# The stages of gaps 1 and 3 stand in their gap, across the middle channel
# and up and down the gap beside it; the central gap's stage is inside the
# centre. In the channel itself (top run 52), each stage's 264 registers
# and their buffers spread 20 um to both sides of the gap, so the bus ran
# to them and back and the channel beside the gap carried up to 590 wires
# on 551 tracks. In the gap, the bus crosses each cut of the channel once
# and the gap's vertical tracks take the turns. The stage keeps
# query_stage_clearance off the crossing of the gap and the channel, where
# the bus turns and the channel's other wires pass (top run 60 left 243 of
# its 478 router violations at the west mouth of that crossing).
foreach column {1 3} {
  set gap_x1 [column_x $column]
  set gap_x0 [expr {$gap_x1 - $channel}]
  guide_unit "g_query_column\[$column\].u_stage" [list \
    [list $gap_x0 [expr {$inner_y0 - $query_stage_reach}] $gap_x1 [expr {$inner_y0 - $query_stage_clearance}]] \
    [list $gap_x0 [expr {$inner_y1 + $query_stage_clearance}] $gap_x1 [expr {$inner_y1 + $query_stage_reach}]]]
}

# Score columns
# Each column adds the partial scores of one north and one south slice, so
# it stays in the middle channel between them, found by its inputs.
set block [ord::get_db_block]
foreach unit {u_column_0 u_column_1 u_column_2 u_column_3} {
  set column ""
  foreach name $north_row {
    set net [[[$block findInst $name] findITerm "ps_data\[0\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[string match "$unit.*" [[$iterm getInst] getName]]} { set column $name }
    }
  }
  if {$column eq ""} { fail "no slice feeds $unit" }
  set box [[$block findInst $column] getBBox]
  guide_unit $unit [list [list [expr {[ord::dbu_to_microns [$box xMin]] + $query_stage_span}] $inner_y0 [expr {[ord::dbu_to_microns [$box xMax]] - $query_stage_span}] $inner_y1]]
}

# Band between the two load-chain inputs
# Every fill and query bit feeds both rows, so the stream pins stand midway
# between the load-chain pins of the west slices. Each row then draws its
# 256 fill and 264 query wires from the middle of the west strip, and the
# results leave the east edge next to the result-chain ends.
set chain_top {}
foreach name [list [lindex $north_row 0] [lindex $south_row 0]] {
  set heights {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match ld_in_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend heights [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend chain_top [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]
}
set band_y0 [expr {[lindex $chain_top 3] + $pin_band_margin}]
set band_y1 [expr {[lindex $chain_top 0] - $pin_band_margin}]
puts [format "Stream pins between %.1f and %.1f um" $band_y0 $band_y1]

# Ingress around the band
# The port stage takes all 512 fill bits and both rows' registers read it,
# so the ingress stays beside its pins and only the rows' load-chain wires
# leave the band. Spread over the whole strip (top run 22), its wires used
# the strip's vertical tracks to 517 of 572 on average.
guide_unit u_ingress [list [list 0 [expr {$band_y0 - $ingress_margin}] $channel [expr {$band_y1 + $ingress_margin}]]]
adopt_glue_cells

# Interleave the stream ports, each spread over the whole band
proc interleave {groups} {
  set keyed {}
  foreach group $groups {
    set bits [port_bits $group]
    set count [llength $bits]
    set index 0
    foreach bit $bits {
      lappend keyed [list [expr {($index + 0.5) / $count}] $bit]
      incr index
    }
  }
  return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

# Streams on the west edge, results on the east edge
# The port stage registers all 512 fill bits, and word bit j of both rows'
# load registers reads fill bits j and j + 256, so those two pins stand side
# by side and the logic of one load bit stays in one place. Its two wires
# then run to the rows' load-chain pins, north and south, across the middle
# of the band wherever the pair stands. The query bits only turn east into
# the middle channel, so their pins take the middle of the band, and the
# descriptor bits, which leave down the strip for the centre's south edge,
# its foot. In top run 24, with the fill halves apart and the query spread
# over the whole band, the strip's vertical tracks overflowed by 12,952.
set words [port_bits kv_tdata]
set width [expr {[llength $words] / 2}]
set fill {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend fill [lindex $words $bit] [lindex $words [expr {$bit + $width}]]
}
set half [expr {[llength $fill] / 2}]
set control [lmap name [port_bits kv_*] { expr {$name in $words ? [continue] : $name} }]
set west [concat [port_bits desc_*] [lrange $fill 0 [expr {$half - 1}]] [interleave [list q_* $control]] [lrange $fill $half end]]
set east [port_bits out_*]
place_edge_pins $west west M4 [spread_positions [free_tracks M4 $band_y0 $band_y1] [llength $west]]
place_edge_pins $east east M4 [spread_positions [free_tracks M4 $band_y0 $band_y1] [llength $east]]

# Clocks in the middle of the north edge
set middle [expr {$die_width / 2}]
place_edge_pins {clk reg_clk} north M5 [spread_positions [free_tracks M5 [expr {$middle - 0.6}] [expr {$middle + 0.6}]] 2]

# Scan pins of the partition chains above their first and last slices
# Chain j enters the north slice and leaves the south slice of the west
# column (chains 0 and 1) or of the east column (chains 2 and 3), both at
# quarter j of their inner edges, so its two pins stand straight above
# those slice pins.
set windows [list [list [expr {$middle - 1.5}] [expr {$middle + 1.5}]]]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [lindex $north_row 0]
  if {$chain >= 2} { set first [lindex $north_row end] }
  set box [[[$block findInst $first] findITerm "scan_in\[$chain\]"] getBBox]
  set spot [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set spots [spread_positions [free_tracks M5 [expr {$spot - 1.0}] [expr {$spot + 1.0}]] 2]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north M5 $spots
  lappend windows [list [expr {$spot - 1.5}] [expr {$spot + 1.5}]]
}

# Scan pins of the top's own clk chains above their halves of the die
# Chains 5 and 6 take the top's flops by halves from west to east and start
# and end at the north edge.
for {set chain 5} {$chain < 7} {incr chain} {
  set spot [expr {$die_width * (2 * ($chain - 5) + 1) / 4.0}]
  set spots [spread_positions [free_tracks M5 [expr {$spot - 1.0}] [expr {$spot + 1.0}]] 2]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north M5 $spots
  lappend windows [list [expr {$spot - 1.5}] [expr {$spot + 1.5}]]
}

# Register port, resets and the register chain's scan pins on the north edge
set north [port_bits {rst_n reg_rst_n scan_en {scan_in\[4\]} {scan_out\[4\]} axil_*}]
set span [expr {0.25 * $die_width}]
place_edge_pins $north north M5 [spread_positions [free_tracks M5 [expr {$middle - $span}] [expr {$middle + $span}] $windows] [llength $north]]
