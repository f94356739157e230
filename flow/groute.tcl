# Global route

source [file dirname [info script]]/settings.tcl
read_kit_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes
set_kit_wire_rc
set_dont_use $dont_use_cells

# Set routing layers and their capacity
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
space_clock_nets

# Route and stop on overflow
# The router writes the congestion report only where overflow remains.
set congestion_report $build_dir/groute_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $build_dir/groute_overflow.odb
  error "groute: overflow remains, see $congestion_report"
}

# Repair timing on the global routes
protect_scan_enable_tree
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "groute: repairs left overflow, see $congestion_report"
}

# Protect gates from antenna charge with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/groute.odb
write_def $build_dir/groute.def
