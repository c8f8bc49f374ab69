# kvb_centre scan chains

# Stitch four chains by location
set chain_number 0
foreach chain [chains_by_location [dict get [scan_flops_by_clock] clk] 4 [ord::microns_to_dbu 1.08]] {
  stitch_chain [port_net "scan_in\[$chain_number\]"] $chain "scan_out\[$chain_number\]"
  puts "Chain $chain_number: [llength $chain] flops"
  incr chain_number
}
