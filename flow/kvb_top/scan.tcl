# kvb_top scan chains

set flops [scan_flops_by_clock]
set block [ord::get_db_block]

# Core chains through the top's flops and chain j of every partition
# Chain j takes the j-th quarter of the top's flops from west to east. It
# runs down the west half of its quarter from the north edge, where its scan
# pins are, through the eight slices and the centre along the middle
# channel, and up the east half of its quarter back to the north edge. The
# slices are taken from the end of the rows nearest the quarter, so that
# every hop between partitions is one slice long, and the centre where the
# chain passes it.
set chain_number 0
foreach chain [chains_by_location [dict get $flops clk] 4 [ord::microns_to_dbu 2.16] 1] {
  set half [expr {[llength $chain] / 2}]
  if {$chain_number < 2} {
    set order {u_slice_3 u_slice_2 u_centre u_slice_1 u_slice_0 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
  } else {
    set order {u_slice_0 u_slice_1 u_centre u_slice_2 u_slice_3 u_slice_7 u_slice_6 u_slice_5 u_slice_4}
  }
  set net [port_net "scan_in\[$chain_number\]"]
  foreach flop [lrange $chain 0 [expr {$half - 1}]] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  foreach name $order {
    set slice [$block findInst $name]
    [$slice findITerm "scan_in\[$chain_number\]"] connect $net
    set output [$slice findITerm "scan_out\[$chain_number\]"]
    set net [odb::dbNet_create $block "${name}_scan_out_$chain_number"]
    $output connect $net
  }
  foreach flop [lrange $chain $half end] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  connect_output $net "scan_out\[$chain_number\]"
  puts "Chain $chain_number: [llength $chain] top flops, 8 slices and the centre"
  incr chain_number
}

# Register chain on reg_clk
set chain [serpentine [dict get $flops reg_clk] [ord::microns_to_dbu 2.16] 1]
stitch_chain [port_net "scan_in\[4\]"] $chain "scan_out\[4\]"
puts "Chain 4: [llength $chain] register flops"
