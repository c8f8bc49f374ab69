# Floorplan stage

source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/$::env(BLOCK)/setup.tcl

# Netlist and constraints
load_libraries ss
read_verilog [build_path synth.v]
link_design $::env(BLOCK)
read_constraints

# Die, macros, taps, grid and pins
source flow/$::env(BLOCK)/floorplan.tcl

# Check the floorplan
check_macros
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "supply grid $net: $message" }
}
check_supplies 0
report_design_area

save_stage 1_floorplan
