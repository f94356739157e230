# Detailed route

source [file dirname [info script]]/settings.tcl
read_kit_corners
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_modes
set_kit_wire_rc
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally again for the guides, and stop on overflow
set congestion_report $build_dir/route_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "route: global routing left overflow, see $congestion_report"
}

# Route on the tracks
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $signal_min_layer \
  -top_routing_layer $signal_max_layer \
  -verbose 1

# Check antennas and repair what the router left
set antenna_violations [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $signal_min_layer \
    -top_routing_layer $signal_max_layer \
    -verbose 1
  set antenna_violations [check_antennas -report_file $build_dir/route_antenna.rpt]
  puts "route: $antenna_violations antenna violations after repair"
}

write_db $build_dir/route.odb
write_def $build_dir/route.def
