# Global route for congestion, without detailed routing

source [file join [file dirname [info script]] common.tcl]

load_stage place
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal M2-$top_layer
foreach {layer adjustment} $groute_adjust {
  if {$layer ne $bottom_layer} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

file mkdir $build_dir/groute
global_route -allow_congestion -verbose \
  -guide_file $build_dir/groute/downy_vqm.guide \
  -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage groute
