# Extraction of a routed layout in OpenROAD
#
# Run by extract_routes (flow/lib/common.tcl) where a block's setup asks for
# it: OpenROAD reads the layout as DEF, as sign-off does, and extracts it
# with the platform's rules and via resistances. The layout tool's own
# extraction of top run 75 read the last wire of rst_n to u_q_reset_entry
# as 81 ps and 250 ps of slew at SS, where sign-off read 113 ps and 341 ps
# on the same routes and setup failed by 21.5 ps.
#
# Environment: EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_LEFS (tech LEF first),
# EXTRACT_RULES, EXTRACT_SET_RC (the platform's setRC.tcl), THREADS.

set_thread_count $::env(THREADS)
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The via resistances of the platform's RC settings, in ohms
set tech [ord::get_db_tech]
set source [open $::env(EXTRACT_SET_RC)]
set count 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name in the technology" }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr count
  }
}
close $source
if {!$count} { error "no via resistance in $::env(EXTRACT_SET_RC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted [file tail $::env(EXTRACT_DEF)] with $count via resistances"
