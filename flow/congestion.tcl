# Global-route congestion of a placed stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage $::env(CONGESTION_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists route_adjustments]} { fail "no route_adjustments in flow/$::env(BLOCK)/setup.tcl" }
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route and keep the congestion report and the guides
global_route -allow_congestion -congestion_report_file [report_path congestion.rpt] \
  -guide_file [build_path route.guide] -verbose
puts "Congestion report written for $::env(CONGESTION_STAGE)"

# Capacity and demand of the top's strips
if {$::env(BLOCK) eq "kvb_top"} {
  source flow/route_budget.tcl
}
