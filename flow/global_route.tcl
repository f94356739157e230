# Global route check

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
set_kit_wire_rc

# Route the placed design
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/groute_congestion.rpt

# Time the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
