# kvb_top clock window

# Skew between clk and reg_clk
# reg_clk may reach its pin from reg_clk_window before to reg_clk_window
# after the clk edge that it follows (the plan, Clocks and resets). The
# skew is uncertainty on the crossings alone, on top of the clocks' own,
# because a source latency on reg_clk would also widen every path inside
# reg_clk by twice the window.
set reg_clk_window 60
foreach {from to} {core_clk reg_clk reg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {33 + $reg_clk_window}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $reg_clk_window}]
}
