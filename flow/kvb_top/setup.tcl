# kvb_top settings

# Views
set block_sdc constraints/kvb_top.func.sdc
set shift_sdc constraints/kvb_top.shift.sdc
set block_lefs [list $::env(SLICE_LEF) $::env(CENTRE_LEF)]
set block_libs [dict create ss [list $::env(SLICE_LIB_SS) $::env(CENTRE_LIB_SS)] ff [list $::env(SLICE_LIB_FF) $::env(CENTRE_LIB_FF)] tt [list $::env(SLICE_LIB_TT) $::env(CENTRE_LIB_TT)]]

# Floorplan
# One grid step under the 12 um limit, because the slices snap onto the
# routing tracks when they are placed.
set channel 11.9
set core_margin 0.54
set slice_halo 1.0
set north_row {u_slice_3 u_slice_2 u_slice_1 u_slice_0}
set south_row {u_slice_7 u_slice_6 u_slice_5 u_slice_4}
set register_span 60.0
# Score columns keep this far from the gaps, where the query stages stand
# and reach this far up and down their gap beyond the middle channel
set query_stage_span 20.0
set query_stage_reach 30.0
set query_stage_clearance 2.0
set pin_band_margin 5.0
# The ingress reaches this far beyond the stream pins' band
set ingress_margin 20.0

# Placement
# Most top nets cross a channel or more and are routed on M4 to M7, so
# their wires are estimated with M5's resistance, not the platform's mix.
set signal_wire_layer M5
set place_density 0.55
# Timing-driven placement kept the buffers of its own repair (4,806 at top
# run 59, +421% of the placed area), and their places pulled the query bus
# and the score columns' wires back and forth along the middle channel. The
# repairs after placement buffer the placed wires instead (top run 60:
# global-route overflow from 7,990 to 3,289 tracks).
set place_timing_driven 0
set place_seed 1

# Partition pins held by one tie
set tie_group 16

# Scan
set scan_enable_fanout 24
# The enable's loads lie along the channels: group them by halving the
# die, and put repeaters on the tree's nets every 80 um, estimated on M2,
# since the router leaves these untimed nets on the lower layers (46 ohm/um
# on M2 against 19 on M5, the estimate layer of every other net).
set scan_enable_clusters bisect
set scan_enable_max_wire 80
set scan_enable_wire_layer M2

# Clock tree
# The trunk to the partitions is built by hand, of inverters, and the tree
# builder only builds the trees behind the taps of the top's registers.
# Delay buffers bring each tap's registers to the partitions' registers.
set trunk_buffer INVx13_ASAP7_75t_R
set trunk_span 140.0
set tap_buffer BUFx12f_ASAP7_75t_R
set tap_inverter_cell INVx8_ASAP7_75t_R
# A gate drives up to 40 registers unbuffered. ICGx4 gates left 1,164 of
# their 4,664 registers over the kit's 60 ps of clock slew at TT, up to
# 117 ps (top run 64, sign-off's extraction); the LVT gate of twice the
# drive gives about half the output slew at that load.
set gate_cell ICGx8DC_ASAP7_75t_L
set gate_fanout 40
set gate_span 50.0
set gate_group 8
# Registers that take a stream input stand this far ahead of the aim,
# which their zero minimum input delay needs. Sign-off holds port
# registers within 5% of the period of their own mean.
set port_margin 25.0
# A port register more than port_trim_limit before the port registers' mean
# is delayed to about port_trim_aim before it (flow/kvb_top/clock_port_trim.tcl);
# sign-off's window is port_window either side of that mean.
set port_trim_limit 35.0
set port_trim_aim 20.0
# A trim chain drives at most this many registers
set port_trim_group 12
set port_window 55.5
set strip_anchor_step 20.0
set delay_buffer BUFx4_ASAP7_75t_R
# Least delay taken for a delay buffer after the first one at SS
set min_pad_step 12.0
set clock_max_skew 60

# Routing
# The global route overflows in the channels, and repair on its routes added
# some 8,000 hold buffers there and overflowed the second route by 147,317
# tracks (top run 36), so the routes are left unrepaired and detailed
# routing goes ahead with the overflow, to bring the top to sign-off.
set repair_on_routes 0
# The routed and extracted top is repaired, and the repaired nets routed
# again: the placement's estimate runs straight over the partitions, and
# long top nets that go round them missed setup by up to 448 ps at SS in
# sign-off (top run 63).
set repair_after_route 1
set overflow_allowed 1
set signal_layers M2-M7
set clock_layers M4-M7
# The router takes out the rails, straps and via stacks by itself, so the
# adjustment only reserves room for pin access on M2 and M3 and for via
# landings on the upper layers.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# The routed top is extracted by OpenROAD, as sign-off extracts it: the
# layout tool's own extraction of top run 75 read setup +7.0 ps at SS where
# sign-off read -21.5 ps, on one wire of rst_n read 32 ps shorter.
set extract_in_openroad 1

# Repair after the tree
set setup_margin 0
set hold_margin 6
# Sign-off's extraction read hold at FF up to 11 ps worse than the ECO
# stage's own on the same routes (top run 68: +5.4 ps in the flow, -5.1 ps
# in sign-off, 16 endpoints), so the repair of the routes aims further.
set eco_hold_margin 15
# The enable tree's nets near their slew limit on the extracted routes are
# repaired to 30% under it: routing them again after the repair took one
# from 290 to 449 ps against 320 (top run 69).
set eco_enable_slew_margin 30
# The nets that the ECO stage repairs get a repeater every 60 um at most.
set eco_max_wire 60
# A second round on the first round's routes: limits, and setup by sizing;
# then rounds for the limits alone while nets stay over them, up to
# eco_limit_rounds in all. Hold buffers and the weakest buffer are barred as
# repeaters in these rounds: a round with hold buffers free strung up to 15
# HB1xp67 on one net into a query column (top run 78, setup -496 ps).
set eco_second_round 1
set eco_limit_rounds 4
set eco_repeater_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_* BUFx2_ASAP7_75t_*}
# Port registers more than the window less 15 ps before the mean at SS or
# FF get delay buffers on the extracted routes; one BUFx4 with a single
# load delays 41 ps at SS and 18.5 ps at FF (top run 69, the taps' pads).
set eco_port_window_margin 15
set eco_port_step_ss 41.0
set eco_port_step_ff 18.5

# Finishing
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
