# kvb_slice settings

# Views
set block_sdc constraints/kvb_slice.func.sdc
set shift_sdc constraints/kvb_slice.shift.sdc
set block_lefs {}
set block_libs {ss {} ff {} tt {}}

# Floorplan
set die_width 150.0
set die_height 147.0
set core_margin 0.54
set macro_halo 2.0
set hold_strip 4.0
set query_channel 12.0

# Placement
set place_density 0.62
set place_seed 1

# Scan
set scan_enable_fanout 24

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
