# kvb_slice patch: count the open pairs

# Old next state of pair_open, taken out
# Its AO32 gives reset & (up | !capture_high & pair_open).
set old_next {u_pv_control._440_}
set pair_flop {u_pv_control.pair_open$_SDFFE_PP0P_}
set reset_ok [pin_net $old_next A1]
set not_down [pin_net $old_next A2]
set pair_open [pin_net $old_next A3]
set up [pin_net $old_next B2]
if {[pin_net $old_next B1] ne $reset_ok} { fail "$old_next is not the next state that this patch expects" }
if {[pin_net $old_next Y] ne [pin_net $pair_flop D]} { fail "$old_next does not drive pair_open" }
remove_cell $old_next

# Second open pair, clocked beside pair_open
set second_flop {u_pv_control.second_open$_SDFFE_PP0P_}
set second_inverted [add_net u_pv_control.second_open_n]
set clock [pin_net $pair_flop CLK]
add_cell DFFHQNx1_ASAP7_75t_R $second_flop "" [list CLK $clock QN $second_inverted]

# Count up at token 0's strobe and down at capture_high
# pair_open' = reset & (up & !down | pair_open & (up ^ !down) | !up & down & second)
# second'    = reset & (up & !down & pair_open | second & (up ^ !down))
set change [add_cell XOR2x1_ASAP7_75t_R u_pv_control.open_change Y [list A $up B $not_down]]
set opening [add_cell AND2x2_ASAP7_75t_R u_pv_control.open_up Y [list A $up B $not_down]]
set closing [add_cell NOR2x1_ASAP7_75t_R u_pv_control.open_down Y [list A $up B $not_down]]
set second [add_cell INVx1_ASAP7_75t_R u_pv_control.second_open_true Y [list A $second_inverted]]
set pair_next [add_cell AO332x1_ASAP7_75t_R u_pv_control.pair_open_next Y \
    [list A1 $reset_ok A2 $pair_open A3 $change B1 $reset_ok B2 $closing B3 $second C1 $reset_ok C2 $opening]]
set second_next [add_cell AO33x2_ASAP7_75t_R u_pv_control.second_open_next Y \
    [list A1 $reset_ok A2 $opening A3 $pair_open B1 $reset_ok B2 $second B3 $change]]
hook [find_inst $pair_flop] D $pair_next
hook [find_inst $second_flop] D $second_next
