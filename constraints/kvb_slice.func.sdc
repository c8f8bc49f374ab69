# kvb_slice functional constraints

# Core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan held off
# Functional timing keeps scan_en at 0, so the scan muxes and clock gate test enables stay in their functional state.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Every slice input is registered at the boundary and every output comes
# from a flop, so a path between the slice and its neighbour (the next slice
# on a chain, or a top flop in a channel) crosses one boundary. The 1078 ps
# left after setup uncertainty are shared out as:
#   250 ps  clock edge to the slice's output pin (clock-to-Q and pin wire)
#   598 ps  the top's channel (chain hop, query and command broadcast, column adders)
#   230 ps  slice input pin to the capture flop, setup included
# An input then arrives 1078 - 230 = 848 ps after the edge, and an output
# must leave 1078 - 250 = 828 ps before the next one. Hold budgets are 0, so
# the slice meets hold at its own inputs whatever the top adds.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Load and result chains
set_input_delay {*}$core -max 848 [get_ports {ld_in_* rs_in_*}]
set_input_delay {*}$core -min 0 [get_ports {ld_in_* rs_in_*}]
set_output_delay {*}$core -max 828 [get_ports {ld_out_* rs_out_*}]
set_output_delay {*}$core -min 0 [get_ports {ld_out_* rs_out_*}]

# Query bus
set_input_delay {*}$core -max 848 [get_ports qb_*]
set_input_delay {*}$core -min 0 [get_ports qb_*]

# Score and P x V commands
set_input_delay {*}$core -max 848 [get_ports {sc_* pv_* rs_send}]
set_input_delay {*}$core -min 0 [get_ports {sc_* pv_* rs_send}]

# Partial scores and result ready
set_output_delay {*}$core -max 828 [get_ports {ps_* rs_ready}]
set_output_delay {*}$core -min 0 [get_ports {ps_* rs_ready}]

# Reset, strap and scan
set_input_delay {*}$core -max 848 [get_ports {rst_n slice_id* scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n slice_id* scan_in*}]
set_output_delay {*}$core -max 828 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAM views are typical only, so their delays carry a 10 % derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
