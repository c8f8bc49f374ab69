# kvb_centre patch: bypass the branch's m while its write is pending

# Branch compare
# state_branch's D pins carry the branch of the pair in the score phase, and
# the flops keep state_write and state_branch true, so QN xor D is 1 where
# the two branches are equal. Each D net already leads the m_old lookup, so
# it gets one buffer as its only new load.
set prefix u_softmax
set write_inverted [pin_net "$prefix.state_write\$_SDFF_PP0_" QN]
set equal {}
set differ {}
for {set bit 0} {$bit < 3} {incr bit} {
  set flop "$prefix.state_branch\[$bit\]\$_DFF_P_"
  set stored [pin_net $flop QN]
  set tap [add_cell BUFx2_ASAP7_75t_R $prefix.bypass_branch_$bit Y [list A [pin_net $flop D]]]
  lappend equal [add_cell XOR2x2_ASAP7_75t_R $prefix.bypass_equal_$bit Y [list A $stored B $tap]]
  lappend differ [add_cell XNOR2x2_ASAP7_75t_R $prefix.bypass_differ_$bit Y [list A $stored B $tap]]
}
set write [add_cell INVx2_ASAP7_75t_R $prefix.bypass_write Y [list A $write_inverted]]

# Select and keep for each group of eight bits
set select {}
set keep {}
for {set group 0} {$group < 4} {incr group} {
  lappend select [add_cell AND4x2_ASAP7_75t_R $prefix.bypass_select_$group Y \
      [list A $write B [lindex $equal 0] C [lindex $equal 1] D [lindex $equal 2]]]
  lappend keep [add_cell OR4x2_ASAP7_75t_R $prefix.bypass_keep_$group Y \
      [list A $write_inverted B [lindex $differ 0] C [lindex $differ 1] D [lindex $differ 2]]]
}

# Take m_old from the pair buffer's m_new while the select is high
# The state registers' D is m_new of the pair buffer half being written,
# in the same polarity as m_old's D.
for {set bit 0} {$bit < 32} {incr bit} {
  set target [find_inst "$prefix.m_old\[$bit\]\$_DFF_P_"]
  set lookup [pin_net "$prefix.m_old\[$bit\]\$_DFF_P_" D]
  set pending [pin_net "$prefix.g_m_state\[0\].state\[$bit\]\$_DFF_P_" D]
  for {set branch 1} {$branch < 8} {incr branch} {
    if {[pin_net "$prefix.g_m_state\[$branch\].state\[$bit\]\$_DFF_P_" D] ne $pending} {
      fail "branch $branch's m\[$bit\] is not written from the same net as branch 0's"
    }
  }
  set group [expr {$bit / 8}]
  set chosen [add_cell AO22x1_ASAP7_75t_R $prefix.bypass_m_$bit Y \
      [list A1 [lindex $select $group] A2 $pending B1 [lindex $keep $group] B2 $lookup]]
  hook $target D $chosen
}
