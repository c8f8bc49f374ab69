# Global-route congestion of a placed stage

source flow/lib/common.tcl
source flow/$::env(BLOCK)/setup.tcl

load_libraries ss
load_stage $::env(CONGESTION_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route and keep the congestion report
global_route -allow_congestion -congestion_report_file [report_path congestion.rpt] -verbose
puts "Congestion report written for $::env(CONGESTION_STAGE)"
