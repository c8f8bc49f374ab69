# kvb_slice floorplan

# Die and core
suppress_message PPL 70
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

# KV banks
# Both stacks stand flush with the core edges and centred in height, pin
# edges facing the lanes. The west stack is mirrored for that. The two banks
# of a stack stand a small gap apart, because the lowest pin of the upper
# bank is too close to the lower bank's obstruction for the router when
# they abut.
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set stack_y0 [expr {floor((($core_y0 + $core_y1 - $bank_gap) / 2 - $sram_height) / 0.27) * 0.27}]
place_macro -macro_name [macro_of u_kbank_0] -location [list $core_x0 $stack_y0] -orientation MY
place_macro -macro_name [macro_of u_kbank_1] -location [list $core_x0 [expr {$stack_y0 + $sram_height + $bank_gap}]] -orientation MY
place_macro -macro_name [macro_of u_vbank_0] -location [list [expr {$core_x1 - $sram_width}] $stack_y0] -orientation R0
place_macro -macro_name [macro_of u_vbank_1] -location [list [expr {$core_x1 - $sram_width}] [expr {$stack_y0 + $sram_height + $bank_gap}]] -orientation R0

# Query and accumulator buffers
# The query buffers stand at the outer edge with their pins facing each
# other across a channel for the query write logic. The accumulator buffer
# stands near the inner edge just west of the middle, pins facing east,
# lifted off the edge so that the wires from the inner pins can pass
# beneath it on M2 to M4 instead of crowding M6 above it.
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
set top_y [expr {$core_y1 - $regfile_height - 0.1}]
place_macro -macro_name [macro_of u_qbuf_0] -location [list [expr {$centre_x - $query_channel / 2 - $regfile_width}] $top_y] -orientation MY
place_macro -macro_name [macro_of u_qbuf_1] -location [list [expr {$centre_x + $query_channel / 2}] $top_y] -orientation R0
place_macro -macro_name [macro_of u_accbuf] -location [list [expr {$centre_x - $regfile_width - 1.0}] [expr {$core_y0 + $accbuf_lift}]] -orientation MY

# Room for hold buffers
# A soft blockage in front of each macro's pin edge keeps the placer out of
# it, so that the five or so hold buffers on each input can stand near the
# pin once the clock tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $hold_strip}]
  } else {
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $hold_strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Power grid
# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps at
# the die edges. The SRAMs' M4 supply pins join the M5 straps.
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
# Each macro gets M5 straps of its own at half the core pitch, because the
# two or three core straps across a register file left its supply pins with
# too few vias (1.1% drop on VDD at u_qbuf_1 and 1.3% on VSS at u_accbuf).
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# Chain pins
# Each chain bit enters on the west edge and leaves on the east edge at the
# same height, on M6 over the macro stacks. The load chain takes the upper
# part of the edge and the result chain the lower part, near the end unit.
set load_in [port_bits {ld_in_valid ld_in_half ld_in_kind ld_in_slot ld_in_token ld_in_data}]
set load_out [port_bits {ld_out_valid ld_out_half ld_out_kind ld_out_slot ld_out_token ld_out_data}]
set result_in [port_bits {rs_in_valid rs_in_data}]
set result_out [port_bits {rs_out_valid rs_out_data}]
set split [expr {$core_y0 + ($core_y1 - $core_y0) * [llength $result_in] / double([llength $result_in] + [llength $load_in])}]
set heights [spread_positions [free_tracks M6 [expr {$split + 0.5}] [expr {$core_y1 - 1.0}]] [llength $load_in]]
place_edge_pins $load_in west M6 $heights
place_edge_pins $load_out east M6 $heights
set heights [spread_positions [free_tracks M6 [expr {$core_y0 + 1.0}] [expr {$split - 0.5}]] [llength $result_in]]
place_edge_pins $result_in west M6 $heights
place_edge_pins $result_out east M6 $heights

# Scan pins on the inner edge
# Chain j is stitched within the j-th quarter of the slice, so its two pins
# stand at the middle of that quarter.
set windows {}
set quarter [expr {($core_x1 - $core_x0) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set middle [expr {$core_x0 + ($chain + 0.5) * $quarter}]
  set spots [spread_positions [free_tracks M5 [expr {$middle - 1.0}] [expr {$middle + 1.0}]] 2]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $spots
  lappend windows [list [expr {$middle - 1.5}] [expr {$middle + 1.5}]]
}

# Clock at the middle of the inner edge
place_edge_pins clk south M5 [spread_positions [free_tracks M5 [expr {$centre_x - 0.3}] [expr {$centre_x + 0.3}]] 1]
lappend windows [list [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]]

# Keep pins off the accumulator buffer
# A pin over the macro can leave it only on M6, which crowded the edge.
set box [[[ord::get_db_block] findInst [macro_of u_accbuf]] getBBox]
lappend windows [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}] [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]]

# Commands, scores, control and the query bus on the inner edge
# The two groups are interleaved over the whole edge, because the query bus
# alone is 264 pins and crowded the rows along the edge when it was kept to
# the two ends.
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

set inner [interleave {
  {ps_valid ps_data sc_valid sc_slot sc_branch sc_set sc_dual rst_n scan_en slice_id rs_send rs_ready pv_valid pv_token pv_skip pv_prob pv_scale pv_slot pv_branch pv_first pv_last}
  {qb_valid qb_beat qb_branch qb_set qb_data}
}]
place_edge_pins $inner south M5 [spread_positions [free_tracks M5 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] $windows] [llength $inner]]
