# kvb_slice shift constraints

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shifting
# Shift mode holds scan_en at 1, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The functional split of the slowest path between slices is kept in ps:
# 848 ps before an input is sampled and 828 ps after an output leaves.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$core -max 848 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 828 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional inputs
set_input_delay {*}$core -max 848 [get_ports {ld_in_* rs_in_* qb_* sc_* pv_* rs_send rst_n slice_id*}]
set_input_delay {*}$core -min 0 [get_ports {ld_in_* rs_in_* qb_* sc_* pv_* rs_send rst_n slice_id*}]

# Functional outputs
set_output_delay {*}$core -max 828 [get_ports {ld_out_* rs_out_* ps_* rs_ready}]
set_output_delay {*}$core -min 0 [get_ports {ld_out_* rs_out_* ps_* rs_ready}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAM views are typical only, so their delays carry a 10 % derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
