# Hand-off views

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

# Read one corner's libraries and the level's database
# One corner a session, so that each view keeps its own corner's delays.
set corner $::env(HANDOFF_CORNER)
set level $::env(BLOCK)
load_libraries $corner
puts "Reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Drop the port drivers from the constraints
# The timing model would otherwise count the driver of each input, the clock
# ports' included, into every arc, and the integrator's own driver then adds
# it a second time. The level's functional constraints may come in several
# files (the top's clock window), which are joined in their order.
set sources $block_sdc
if {[info exists ::env(HANDOFF_FUNC_SDC)] && [string trim $::env(HANDOFF_FUNC_SDC)] ne ""} {
  set sources $::env(HANDOFF_FUNC_SDC)
}
set filtered [open $::env(HANDOFF_SDC) w]
foreach sdc $sources {
  if {![file isfile $sdc]} { fail "constraints $sdc not found" }
  puts "Taking constraints from $sdc"
  set source [open $sdc]
  set text [read $source]
  close $source
  foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
  }
}
close $filtered

# Extract the routed layout
# A layout that extraction refuses can be given views from placement
# estimates instead (HANDOFF_PARASITICS=estimated). It then has no SPEF, and
# its timing model is an estimate.
# A level whose setup asks for OpenROAD's extraction (extract_in_openroad)
# is extracted as its layout stage and sign-off extract it, from DEF.
if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
  if {[info exists ::extract_in_openroad] && $::extract_in_openroad} {
    extract_routes $::env(HANDOFF_SPEF)
    puts "Wrote the parasitics $::env(HANDOFF_SPEF) by OpenROAD's extraction"
  } else {
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
      fail "extraction of $::env(HANDOFF_DB) refused: $message"
    }
    write_spef $::env(HANDOFF_SPEF)
    puts "Wrote the parasitics $::env(HANDOFF_SPEF)"
    read_spef $::env(HANDOFF_SPEF)
  }
}

# Time with the built tree
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {$::env(HANDOFF_PARASITICS) ne "extracted"} {
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}

# Write this corner's timing model
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)
puts "Wrote the $corner timing model $::env(HANDOFF_LIB)"

# Write the abstract, in the slow corner's session only
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "Wrote the abstract $::env(HANDOFF_LEF)"
}
