# kvb_top clock tree

# Clock wires on M5, whose resistance the platform's default overstates
set_wire_rc -clock -layer M5

# Trunk to the partitions and taps by region
source flow/kvb_top/clock_trunk.tcl

# Trees behind the taps, the gates and reg_clk
# The skew is bounded, because the tree builder otherwise spends it on
# timing, which gave 988 ps between the top's flops.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tap_buffer \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Clock gates in groups behind a buffer of their own
# The tree builder hangs the gates high in their tap's tree, and in top run
# 44 one buffer drove 64 loads (178 fF, 117 ps of slew at FF), behind which
# the ingress port registers' gates took 126 ps. Each net that drives more
# than gate_group gates gives them buffers of gate_group, placed at the
# middle of each group, taken in order along the longer side of the net.
set gate_group_master [[ord::get_db] findMaster $tap_buffer]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend gates [list $y $x $iterm]
  }
  if {[llength $gates] <= $gate_group} continue
  set ys [lmap gate $gates { lindex $gate 0 }]
  set xs [lmap gate $gates { lindex $gate 1 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 0}]
  set gates [lsort -integer -index $along $gates]
  for {set first 0} {$first < [llength $gates]} {incr first $gate_group} {
    set group [lrange $gates $first [expr {$first + $gate_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach gate $group {
      incr sum_x [lindex $gate 1]
      incr sum_y [lindex $gate 0]
    }
    set name "clock_gate_group_[incr split]"
    set buffer [odb::dbInst_create $block $gate_group_master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach gate $group {
      [lindex $gate 2] disconnect
      [lindex $gate 2] connect $group_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "Clock gate groups behind buffers of their own: $split"
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} { return "" }
  return $time
}

proc mean {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Delay buffers ahead of a buffer's input, standing beside it
proc pad_input {inst count name} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$inst findITerm A]
    set net [$input getNet]
    set number [incr ::pad_count]
    set buffer [odb::dbInst_create $block $::delay_master "${name}_pad_$number"]
    set padded [odb::dbNet_create $block "${name}_pad_net_$number"]
    $padded setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $input disconnect
    $input connect $padded
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inst $buffer
  }
}
set ::pad_count 0

# Partition pins at one latency
# The centre's branch is shorter than the slices' and is delayed to their
# mean.
proc pin_arrivals {} {
  set times {}
  foreach iterm $::partition_pins {
    set time [clock_arrival $iterm]
    if {$time eq ""} { fail "no clock arrival at [[$iterm getInst] getName]/clk" }
    lappend times $time
  }
  return $times
}
set slice_times {}
foreach iterm $partition_pins {
  if {$iterm ne $centre_pin} { lappend slice_times [clock_arrival $iterm] }
}
set slice_mean [mean $slice_times]
set added 0
while {[clock_arrival $centre_pin] < $slice_mean - 10.0 && $added < 20} {
  pad_input $centre_pin_buffer 1 clock_pins_centre
  incr added
  estimate_parasitics -placement
}
set times [pin_arrivals]
puts [format "Partition clock pins: %.1f to %.1f ps, %d delay buffers on the centre's branch" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $added]

# Latency that the top's registers aim at
# A partition's view gives its registers' insertion behind its clock pin as
# the least and greatest clock tree path; the top's registers aim at the
# pins' mean arrival plus the middle of that range, averaged over the nine
# partitions.
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)}]
    if {![regexp $pattern $text all value]} {
      fail "no $kind in $lib"
    }
    lappend found $value
  }
  return [mean $found]
}
set slice_insertion [view_insertion $::env(SLICE_LIB_SS)]
set centre_insertion [view_insertion $::env(CENTRE_LIB_SS)]
set target [expr {[mean [pin_arrivals]] + (8 * $slice_insertion + $centre_insertion) / 9.0}]
puts [format "Insertion behind the pins: slice %.1f ps, centre %.1f ps; the top's registers aim at %.1f ps" $slice_insertion $centre_insertion $target]

# Registers behind a net, through buffers and gates
proc register_clock_pins {net {through_gates 1}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match BUF* $name] || [string match INV* $name] || ($through_gates && [string match ICG* $name])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet] $through_gates]
        }
      }
    } elseif {[$master isSequential]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Taps delayed to the aim
# Each tap's registers, gated or not, come to the aim from below. One delay
# buffer on every short tap measures its step, and the rest follow from it.
proc tap_mean {tap} {
  set times {}
  foreach iterm [register_clock_pins [output_net $tap] 1] {
    set time [clock_arrival $iterm]
    if {$time ne ""} { lappend times $time }
  }
  return [mean $times]
}
proc tap_aim {tap} {
  if {$tap in $::port_taps} { return [expr {$::target - $::port_margin}] }
  return $::target
}

# Aim no earlier than the latest large tap
# A tap whose registers come later than the aim even without delay (the
# ingress, 2,100 registers at the far end of the trunk, came 77 ps late in
# top run 46) moves the aim to it, and the partition pins are delayed by the
# same amount ahead of their last trunk stage, so that every register stays
# balanced against the partitions' registers.
set latest $target
foreach tap $taps {
  if {[llength [register_clock_pins [output_net $tap] 1]] < 50} continue
  set mean [tap_mean $tap]
  puts [format "Tap %s before delay: %.1f ps" [$tap getName] $mean]
  set latest [expr {max($latest, $mean)}]
}
if {$latest > $target + 10.0} {
  set pin_buffers {}
  foreach iterm $partition_pins {
    lappend pin_buffers [[[$iterm getNet] getFirstOutput] getInst]
  }
  set pin_buffers [lsort -unique $pin_buffers]
  set before [mean [pin_arrivals]]
  foreach inst $pin_buffers { pad_input $inst 1 [$inst getName] }
  estimate_parasitics -placement
  set step [expr {max(5.0, [mean [pin_arrivals]] - $before)}]
  set count [expr {int(floor(($latest - $target - $step - 3.0) / $step))}]
  if {$count > 0} {
    foreach inst $pin_buffers { pad_input $inst $count [$inst getName] }
    estimate_parasitics -placement
  }
  set target [expr {[mean [pin_arrivals]] + (8 * $slice_insertion + $centre_insertion) / 9.0}]
  puts [format "Aim moved to %.1f ps after the latest tap (%.1f ps), partition pins %.1f to %.1f ps" $target $latest [tcl::mathfunc::min {*}[pin_arrivals]] [tcl::mathfunc::max {*}[pin_arrivals]]]
}

set steps {}
foreach tap $taps {
  set before [tap_mean $tap]
  if {$before eq "" || [tap_aim $tap] - $before < 10.0} continue
  pad_input $tap 1 [$tap getName]
  dict set steps $tap $before
}
estimate_parasitics -placement
# The first delay buffer of a tap moves its arrival by less than the
# buffers after it where the tap is fed by a long wire: the buffer's small
# input takes the tap's large one off the end of that wire, which speeds
# up the feeding stage (top runs 50 and 57 read 1.5 to 16 ps there and put
# taps up to 700 ps past the aim). Each further buffer drives only the next
# one, so every tap takes the median of the first buffers' steps for them.
set firsts {}
dict for {tap before} $steps {
  dict set firsts $tap [expr {[tap_mean $tap] - $before}]
}
set sorted [lsort -real [dict values $firsts]]
set chain_step [expr {[llength $sorted] ? max($min_pad_step, [lindex $sorted [expr {[llength $sorted] / 2}]]) : $min_pad_step}]
puts [format "Delay buffer step: %.1f ps (median of %d first steps)" $chain_step [llength $sorted]]
dict for {tap before} $steps {
  set first [dict get $firsts $tap]
  set count [expr {int(floor(([tap_aim $tap] - $before - $first - 3.0) / $chain_step))}]
  puts [format "Tap %s: %.1f ps, aim %.1f ps, first buffer %.1f ps, %d more delay buffers" [$tap getName] $before [tap_aim $tap] $first [expr {max(0, $count)}]]
  if {$count > 0} { pad_input $tap $count [$tap getName] }
  dict set steps $tap $chain_step
}
estimate_parasitics -placement
set extra 0
dict for {tap step} $steps {
  if {[tap_aim $tap] - [tap_mean $tap] > $step / 2} {
    pad_input $tap 1 [$tap getName]
    incr extra
  }
}
if {$extra} { estimate_parasitics -placement }
foreach tap $taps {
  set times {}
  foreach iterm [register_clock_pins [output_net $tap] 1] {
    set time [clock_arrival $iterm]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times]} {
    puts [format "Tap %s: %d registers, %.1f to %.1f ps, mean %.1f ps" [$tap getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
}
puts "Delay buffers on the trunk and taps: $::pad_count"

# Move the clock gates up the tree
# The tree builder hangs each clock gate where its leaf buffers end, and
# then builds a tree of one or two buffers behind the gate. The gated
# registers (the wide port, row, query and result registers) came out up to
# 330 ps after the others in top runs 27 to 29, which cost hold at the
# stream inputs (8,866 hold buffers) and setup into the partitions (-219 ps
# from the descriptor register into the centre). Each gate whose registers
# come later than the aim is taken off its leaf net and put on the net of
# an earlier buffer of its own branch, no higher than its tap, the one that
# takes back most of the lateness without going past it.
set root [[$block findBTerm clk] getNet]
set middle $target

# The stream ports' budgets count from the mean arrival of all registers,
# so registers that take a port's data come no later than that, less
# port_margin for their hold time.
set all_times {}
foreach iterm [register_clock_pins $root] {
  set time [clock_arrival $iterm]
  if {$time ne ""} { lappend all_times $time }
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all_times]] / [llength $all_times]}]
puts [format "All registers of core_clk: %d, mean arrival %.1f ps" [llength $all_times] $mean]

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set times {}
  set aim $middle
  foreach iterm [register_clock_pins $gated_net] {
    set time [clock_arrival $iterm]
    if {$time ne ""} { lappend times $time }
    if {[takes_port $iterm]} { set aim [expr {min($middle, $mean - $port_margin)}] }
  }
  if {![llength $times]} continue
  set late [expr {[tcl::mathfunc::max {*}$times] - $aim}]
  if {$late < 15.0} continue
  # Walk up the gate's branch toward the root, on core_clk only
  set here [clock_arrival $clock_pin]
  if {$here eq ""} continue
  set best ""
  set net [$clock_pin getNet]
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    if {[string match clock_tap_* [[$driver getInst] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} break
    set time [clock_arrival $input]
    if {$time eq ""} break
    if {$here - $time > $late} break
    set best $net
  }
  if {$best eq "" || [$best getFirstOutput] eq "NULL"} continue
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
puts "Clock gates moved up the tree: $moved"
estimate_parasitics -placement

# Match reg_clk's insertion to core_clk's at the registers
# reg_clk is core_clk divided by two outside the block and its paths to and
# from core_clk registers in kvb_regs are timed as one clock. Its tree is
# small (75 registers, 126 ps), core_clk's reaches kvb_regs some 640 ps
# later (top run 30), so a chain of buffers at the reg_clk port delays its
# tree until its registers' middle arrival comes within 10 ps of that of the
# core_clk registers in kvb_regs.
proc middle_arrival {pins} {
  set times {}
  foreach iterm $pins {
    set time [clock_arrival $iterm]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { fail "no clock arrival at the registers" }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}
set reg_root [[$block findBTerm reg_clk] getNet]
set core_regs {}
foreach iterm [register_clock_pins $root] {
  if {[string match u_regs.* [string map {\\ {}} [[$iterm getInst] getName]]]} { lappend core_regs $iterm }
}
set reg_regs [register_clock_pins $reg_root]
set target [middle_arrival $core_regs]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set pin_x [[[$block findBTerm reg_clk] getBBox] xMin]
set pin_y [[[$block findBTerm reg_clk] getBBox] yMin]
set added 0
while {[middle_arrival $reg_regs] < $target - 10.0} {
  if {$added >= 80} { fail "reg_clk's delay chain needs more than 80 buffers" }
  # The new buffer stands right after the port, whose net keeps its name,
  # and takes over the port net's loads on a net of its own. A Verilog
  # netlist can have no other net named after the port.
  set loads [$reg_root getITerms]
  set buffer [odb::dbInst_create $block $master "reg_clk_delay_$added"]
  set new_net [odb::dbNet_create $block "reg_clk_delay_net_$added"]
  $new_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $reg_root
  [$buffer findITerm Y] connect $new_net
  # Each buffer takes a spot of its own in rows below the pin. Stacked on
  # one spot, legalizing spread them up to 49 um and put the reg_clk
  # registers 129 ps late at SS (top run 48).
  set column [expr {$added % 4}]
  set row [expr {$added / 4}]
  $buffer setLocation [expr {$pin_x + [ord::microns_to_dbu [expr {($column - 1.5) * 2.0}]]}] \
    [expr {$pin_y - [ord::microns_to_dbu [expr {2.0 + 1.08 * $row}]]}]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
# Legalize the chain, then take buffers off its port end while the
# registers stand late
detailed_placement
estimate_parasitics -placement
while {$added > 0 && [middle_arrival $reg_regs] > $target + 10.0} {
  incr added -1
  set buffer [$block findInst "reg_clk_delay_$added"]
  set net [[$buffer findITerm Y] getNet]
  set loads [$net getITerms]
  foreach load $loads {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $reg_root
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

# Then add buffers back one at a time, each legalized at once, while the
# registers stand early and the next one does not make them late
for {set tries 0} {$tries < 4 && [middle_arrival $reg_regs] < $target - 10.0} {incr tries} {
  set before [middle_arrival $reg_regs]
  set buffer [odb::dbInst_create $block $master "reg_clk_delay_$added"]
  set new_net [odb::dbNet_create $block "reg_clk_delay_net_$added"]
  $new_net setSigType CLOCK
  foreach load [$reg_root getITerms] {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $reg_root
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $pin_x [expr {$pin_y - [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  if {[middle_arrival $reg_regs] > $target + 10.0 && $target - $before < [middle_arrival $reg_regs] - $target} {
    foreach load [$new_net getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $reg_root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    estimate_parasitics -placement
    break
  }
  incr added
}
set mismatch [expr {[middle_arrival $reg_regs] - $target}]
puts [format "reg_clk delay chain: %d buffers, registers at %.1f ps against %.1f ps of core_clk in kvb_regs after legalizing" $added [middle_arrival $reg_regs] $target]
if {abs($mismatch) > 10.0} { puts [format "WARNING: reg_clk's registers stand %+.1f ps from kvb_regs's core_clk registers after legalizing" $mismatch] }
global_connect

# Port registers into sign-off's window
source flow/kvb_top/clock_port_trim.tcl
