# Layout flow library

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc build_path {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc report_path {name} {
  file mkdir [build_path reports]
  return [file join $::env(BUILD_DIR) reports $name]
}

# Read technology, cells, macros and the block's own views
proc load_libraries {corner} {
  set_thread_count $::env(THREADS)
  set upper [string toupper $corner]
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lef $::block_lefs { read_lef $lef }
  foreach lib $::env(LIB_$upper) { read_liberty $lib }
  foreach lib $::env(REPAIR_LIB_$upper) { read_liberty $lib }
  foreach lib $::env(MACRO_LIBS_$upper) { read_liberty $lib }
  foreach lib [dict get $::block_libs $corner] { read_liberty $lib }
}

# Cells kept out of mapping and repair, less the hold cells that the block
# frees for hold repair
proc apply_dont_use {} {
  set_dont_use $::env(DONT_USE_CELLS)
  if {[string trim $::env(HOLD_CELLS)] ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
}

# Read the constraints and refuse any that match nothing
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::block_sdc }
  puts "Reading constraints $sdc"
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  # At the top, a slice's strapped and tied inputs (STA-3793) and a scan
  # input on a functional net (STA-3792) are expected.
  foreach line [split $messages \n] {
    if {[regexp {STA-379[23]} $line]} continue
    if {[regexp {not found|WARNING STA|ERROR} $line]} {
      fail "constraints $sdc: $line"
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
}

# Repair slew, capacitance and fanout in every mode
# The functional constraints hold scan_en at 0, and the test mode's nets
# must meet the same limits: sign-off checks slew in both modes. The case is
# lifted for the repair and set again after it.
proc repair_design_all_modes {} {
  set held [get_ports -quiet scan_en]
  if {[llength $held]} { unset_case_analysis $held }
  repair_design
  if {[llength $held]} { set_case_analysis 0 $held }
}

# Repair the limits on the given nets alone
# Every other net is held dont-touch for the repair, and scan_en's case is
# lifted as above. repair_design on the top's global routes, free to touch
# every net, put 23,985 buffers into 20,358 nets that met their limits
# (top run 67).
proc repair_design_on_nets {nets args} {
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach net $nets { dict set chosen [$net getName] 1 }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $chosen [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set case [get_ports -quiet scan_en]
  if {[llength $case]} { unset_case_analysis $case }
  repair_design {*}$args
  if {[llength $case]} { set_case_analysis 0 $case }
  foreach net $held { $net setDoNotTouch 0 }
}

# Nets with a pin over its slew or capacitance limit in either mode
proc limit_violation_nets {} {
  set case [get_ports -quiet scan_en]
  if {[llength $case]} { unset_case_analysis $case }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  if {[llength $case]} { set_case_analysis 0 $case }
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { fail "limit report names $name, which is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} { fail "no net [get_full_name $net] in the database" }
    dict set nets [$db_net getName] $db_net
  }
  return [dict values $nets]
}

# Nets of the scan enable's tree: the port's net and every net behind a
# buffer on it
proc enable_tree_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} { return {} }
  set todo [list [$port getNet]]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return [dict values $seen]
}

# Nets of the enable tree whose worst load pin reads more than share of its
# slew limit, with scan_en's case lifted, and the nets that drive them
# A repair of a net resizes its driver, which is a load of the net before
# it; that net is then routed again, and in top run 69 one went from
# 290 ps on M7 to 449 ps on M3 in sign-off.
proc enable_nets_near_limit {share} {
  set case [get_ports -quiet scan_en]
  if {[llength $case]} { unset_case_analysis $case }
  # The limit of the worst pin, which the libraries give every pin alike
  with_output_to_variable text { report_check_types -max_slew }
  if {![regexp -line {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $text -> limit]} {
    fail "no slew limit in report_check_types"
  }
  set block [ord::get_db_block]
  set near [dict create]
  set parent [dict create]
  foreach net [enable_tree_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { dict set parent [$net getName] [$input getNet] }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet [string map {[ ? ] ?} $name]]
      if {![llength $pin]} continue
      set pin [lindex $pin 0]
      if {[get_property $pin slew_max] > $share * $limit} {
        dict set near [$net getName] $net
        break
      }
    }
  }
  if {[llength $case]} { set_case_analysis 0 $case }
  foreach name [dict keys $near] {
    if {[dict exists $parent $name]} {
      set up [dict get $parent $name]
      dict set near [$up getName] $up
    }
  }
  return [dict values $near]
}

# Lines of the block's functional constraints that give a command
proc sdc_lines {command} {
  set file [open $::block_sdc]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first "$command " $line] == 0} { lappend lines $line }
  }
  if {![llength $lines]} { fail "no $command in $::block_sdc" }
  return $lines
}

# Clock pins of the port registers of a clock: registers that take an input
# port, or drive an output port, as sign-off counts them. The scan inputs
# and outputs count too (the chains' first and last registers): sign-off
# found u_regs.blocks[17], a chain's first register, 62.3 ps before the
# mean at FF in top run 77. scan_en is held by case analysis, and left out.
# The clock stage's first trim (flow/kvb_top/clock_port_trim.tcl) counts the
# data ports alone, as in top run 77. Top run 80 counted the scan ports there
# too and also barred hold buffers from the ECO's repair of the limits; its
# ECO stage missed setup by 224 ps, so neither change was kept.
proc port_register_clock_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    lappend inputs $port
  }
  set outputs [all_outputs]
  set cells [dict create]
  foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $object} cell] || ![llength $cell]} continue
    dict set cells [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  return $pins
}

# Port registers into sign-off's window on the extracted routes
# Sign-off holds a clock's port registers within window of their mean at
# every corner. Delay buffers ahead of a register scale more from SS to FF
# than the trunk and the gates: the result port's reset entry, behind 11 of
# them, stood 11 ps before the mean at SS and 66 ps at FF, and the core's,
# on a tap placed from the estimates, 61 ps at SS (top run 69). With SS and
# FF loaded, each port register that stands more than window less margin
# before its mean at either corner gets the number of delay buffers on its
# clock pin that leaves it nearest the mean at both; step_ss and step_ff
# are one buffer's delay at each.
proc trim_port_window {clock window margin master_name step_ss step_ff} {
  set pins [port_register_clock_pins $clock]
  if {![llength $pins]} { fail "no port registers of $clock" }
  # Each register's late clock arrival at each corner, without the
  # constraints' derates, as sign-off gives its window: the capture clock of
  # its hold check. In one corner the late and early arrivals at a clock pin
  # differ by up to 40 ps, and sign-off's figures are the late ones. The
  # derates are set again from the constraints afterwards.
  set derates [sdc_lines set_timing_derate]
  unset_timing_derate
  set ss {}
  set ff {}
  set timed {}
  foreach pin $pins {
    set times {}
    foreach scene {ss ff} {
      set data {}
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[string match */D [get_full_name $other]]} { set data $other }
      }
      if {![llength $data]} break
      set ends [find_timing_paths -to $data -path_delay min -scenes $scene]
      if {![llength $ends]} break
      lappend times [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
    }
    if {[llength $times] != 2} {
      puts "Port register without a hold check at both corners, passed over: [get_full_name $pin]"
      continue
    }
    lappend timed $pin
    lappend ss [lindex $times 0]
    lappend ff [lindex $times 1]
  }
  foreach line $derates { eval $line }
  set pins $timed
  set mean_ss [expr {[tcl::mathop::+ 0.0 {*}$ss] / [llength $ss]}]
  set mean_ff [expr {[tcl::mathop::+ 0.0 {*}$ff] / [llength $ff]}]
  set bound [expr {$window - $margin}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set trimmed 0
  set late 0
  set index 0
  foreach pin $pins time_ss $ss time_ff $ff {
    set off_ss [expr {$time_ss - $mean_ss}]
    set off_ff [expr {$time_ff - $mean_ff}]
    if {$off_ss > $bound || $off_ff > $bound} {
      incr late
      puts [format "Port register late: %s %+.1f ps at SS, %+.1f ps at FF" [get_full_name $pin] $off_ss $off_ff]
    }
    if {$off_ss >= -$bound && $off_ff >= -$bound} continue
    set best 0
    set best_worst [expr {max(abs($off_ss), abs($off_ff))}]
    for {set count 1} {$count <= 8} {incr count} {
      set worst [expr {max(abs($off_ss + $count * $step_ss), abs($off_ff + $count * $step_ff))}]
      if {$worst < $best_worst} {
        set best $count
        set best_worst $worst
      }
    }
    puts [format "Port register early: %s %+.1f ps at SS, %+.1f ps at FF: %d delay buffers" [get_full_name $pin] $off_ss $off_ff $best]
    if {!$best} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} { fail "no instance for [get_full_name $pin]" }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set from [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $best} {incr i} {
      set name "port_window_${index}_$i"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_net"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set from $out
    }
    $iterm disconnect
    $iterm connect $from
    incr index
    incr trimmed
  }
  puts [format "Port registers of %s: %d, mean %.1f ps at SS and %.1f ps at FF; %d delayed, %d late" \
    $clock [llength $pins] $mean_ss $mean_ff $trimmed $late]
}

# Fail on unconstrained endpoints and other holes in the constraints
proc check_constraints {stage} {
  with_output_to_variable messages { check_setup -verbose }
  set file [open [report_path $stage.check_setup.rpt] w]
  puts -nonewline $file $messages
  close $file
  puts -nonewline $messages
  if {[regexp -line {^Warning: There (is|are) .*$} $messages line]} {
    fail "check_setup at $stage: $line"
  }
  puts "Constraints complete at $stage"
}

proc save_stage {stage} {
  puts "Writing $stage"
  write_db [build_path $stage.odb]
  write_def [build_path $stage.def]
}

proc load_stage {stage} {
  puts "Reading $stage"
  read_db [build_path $stage.odb]
}

# The macro that stands for a memory instance, inside its wrapper if it has one
proc macro_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set full [$inst getName]
    if {$full eq $name || [string match "$name.*" $full] || [string match "$name/*" $full]} { lappend found $full }
  }
  if {[llength $found] != 1} { fail "instance $name holds [llength $found] macros" }
  return [lindex $found 0]
}

# Keep the cells of one unit inside boxes given in microns
proc guide_unit {prefix boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block "${prefix}_region"]
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region "${prefix}_group"]
  set count 0
  # Names keep the netlist's escapes (g\[1\].u), so compare them without. A
  # cell already kept by a unit inside this one stays with it.
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} { fail "no cells of unit $prefix" }
  puts "Unit $prefix: $count cells kept in [llength $boxes] boxes"
}

# Glue cells join their unit
# Synthesis leaves some cells of a unit at the top level, such as the
# inverter between a unit's register and an output port. A top-level cell
# whose other cells all belong to one unit's group joins that group, so that
# the placer keeps it beside them (top run 22: such an inverter stood 150 um
# from its unit's strip and cost its port path 118 ps).
proc adopt_glue_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[[$inst getMaster] isBlock]} continue
    if {[string first . [string map {\\ {}} [$inst getName]]] >= 0} continue
    set groups {}
    set free 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set group [$neighbour getGroup]
        if {$group eq "NULL"} {
          incr free
        } elseif {[lsearch -exact $groups [$group getName]] < 0} {
          lappend groups [$group getName]
        }
      }
    }
    if {[llength $groups] == 1 && !$free} {
      [$block findGroup [lindex $groups 0]] addInst $inst
      incr count
    }
  }
  puts "Glue cells joined to their unit: $count"
}

# Every macro placed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "Macro %-14s %-6s at %.3f %.3f" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  puts "Macro placement legal ([llength $boxes] macros)"
}

# Every supply pin on its net, and each net a connected grid once cells are placed
proc check_supplies {{placed 1}} {
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr missing
      }
    }
  }
  if {$missing} { fail "$missing supply pins are not connected" }
  if {!$placed} { return }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supply grid $net: $message"
    }
  }
  puts "Supplies connected"
}

# Setup timing summary at the slow corner
proc report_stage_timing {stage} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set summary [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  puts $summary
  set file [open [report_path $stage.summary.rpt] w]
  puts $file $summary
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_path $stage.setup.rpt]
  report_tns > [report_path $stage.tns.rpt]
  report_design_area > [report_path $stage.area.rpt]
}

# Read technology, cells and macros with one timing corner for each name
# The fast view of the XOR and XNOR cells has a non-unate arc beside the two
# unate ones that the slow view has. The timer drops the extra arc and warns
# (STA-1122), which read_constraints would take for a bad constraint.
proc load_corners {corners} {
  set_thread_count $::env(THREADS)
  suppress_message STA 1122
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lef $::block_lefs { read_lef $lef }
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib $::env(LIB_$upper) { read_liberty -corner $corner $lib }
    # The repair flavour too: without it the top's SLVT cells had no timing
    # arcs from the tree onwards, so no path through one was timed or
    # repaired there, and sign-off found setup -448 ps and hold -89 ps on
    # such paths (top run 64).
    foreach lib $::env(REPAIR_LIB_$upper) { read_liberty -corner $corner $lib }
    foreach lib $::env(MACRO_LIBS_$upper) { read_liberty -corner $corner $lib }
    foreach lib [dict get $::block_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# Setup and hold at every corner, from the parasitics at hand
proc report_stage_slack {stage} {
  set file [open [report_path $stage.summary.rpt] w]
  foreach {check type} {setup max hold min} {
    foreach corner [sta::corners] {
      set name [$corner name]
      with_output_to_variable text { report_checks -path_delay $type -scenes $name -format slack_only }
      set worst ""
      foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
      }
      if {$worst eq ""} { fail "no $check slack at $name in $stage" }
      set line [format "%s: %s %s WNS %.1f ps" $stage $name $check $worst]
      puts $line
      puts $file $line
    }
    with_output_to_variable total { report_tns -$type -digits 1 }
    set line [format "%s: %s TNS %s ps" $stage $check [lindex $total end]]
    puts $line
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_path $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_path $stage.hold.rpt]
  # With scan_en held at 0, the timer gives the enable tree's constant nets
  # other slews: 337 ps at max_length31/A of top run 69, which sign-off, and
  # the same session with the case lifted, read as 449 and 488 ps. The
  # limits are reported with the case lifted, as limit_violation_nets finds them.
  set case [get_ports -quiet scan_en]
  if {[llength $case]} { unset_case_analysis $case }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path $stage.limits.rpt]
  if {[llength $case]} { set_case_analysis 0 $case }
  report_design_area > [report_path $stage.area.rpt]
}

# Extract the routed wires and time with them at every corner
# A block's setup may set extract_in_openroad: the layout is then written
# as DEF and extracted by OpenROAD (flow/extract.tcl), as sign-off extracts it.
proc extract_routes {spef} {
  if {[info exists ::extract_in_openroad] && $::extract_in_openroad} {
    set def [file rootname $spef].extract.def
    write_def $def
    set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(MACRO_LEFS) $::block_lefs]
    set log [file rootname $spef].extract.log
    if {[catch {
      exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$lefs \
        EXTRACT_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
        EXTRACT_SET_RC=$::env(PLATFORM_DIR)/setRC.tcl THREADS=$::env(THREADS) \
        openroad -no_init -no_splash -exit flow/extract.tcl > $log 2>@1
    } message]} {
      fail "OpenROAD's extraction failed ($log): $message"
    }
    file delete $def
    if {![file exists $spef]} { fail "OpenROAD's extraction wrote no $spef ($log)" }
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

# Put each port buffer into the placement group whose region holds its pin
# The detailed placer keeps cells of no group out of every region, so a
# buffer at a pin inside a unit's region would otherwise have no place.
proc keep_port_buffers_in_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    # A supply port's net reaches every cell
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set group "NULL"
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set group [$block findGroup [string map {_region _group} [$region getName]]]
        }
      }
    }
    if {$group eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)\d+$} [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "Port buffers kept in their pins' regions: $count"
}
