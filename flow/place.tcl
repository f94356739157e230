# Placement

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Set routing layers and their capacity
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give each tie load its own cell
repair_tie_fanout -separation 5 $tie_low
repair_tie_fanout -separation 5 $tie_high

# Place globally
global_placement -timing_driven -density $place_density
report_design_area

# Stitch the scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Repair drive, slew and fan-out
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
