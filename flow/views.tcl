# Slice views stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

# One corner a session, so that each view keeps its own corner's delays
set corner $::env(VIEW_CORNER)
load_libraries $corner
load_stage $::env(VIEW_STAGE)

# Constraints without the port drivers
# The timing model would otherwise count the driver of the clock port into
# every arc, which the top's own driver then adds a second time.
set source [open $block_sdc]
set text [read $source]
close $source
set filtered [open [build_path views.sdc] w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $filtered
# A stage after the tree is timed with its propagated clocks, and a routed
# one from its extracted wires.
scan $::env(VIEW_STAGE) {%d_} stage_number
if {$stage_number >= 9} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [build_path views_$corner.spef]
  read_spef [build_path views_$corner.spef]
}
if {$stage_number >= 6} { set ::clock_tree_built 1 }
read_constraints [build_path views.sdc]
if {$stage_number >= 6} { set_propagated_clock [all_clocks] }
if {$stage_number < 9} { estimate_parasitics -placement }

# Timing model of this corner
write_timing_model -library_name $::env(BLOCK)_$corner [build_path $::env(BLOCK)_$corner.lib]
puts "Wrote the $corner timing model"

# Abstract, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [build_path $::env(BLOCK).lef]
  puts "Wrote the abstract"
}
