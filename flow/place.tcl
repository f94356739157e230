# Placement

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/pdn.odb
read_sdc $::env(SDC_FILE)
set_kit_wire_rc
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

# Build the reset and scan-enable trees
source [file dirname [info script]]/fanout_trees.tcl

# Place the spare cells, after the chains so that they stay out of them
source [file dirname [info script]]/spares.tcl

# Move each clock gate to the centre of its registers
# The placer leaves a gate beside the logic of its enable, on one layout up to 1.2 mm from
# the registers that it clocks, and the tree builder then runs the gated branch back over that
# distance. One such gate of a line buffer's capture registers, 600 um away, made the latest
# branch of the core tree 0.4 ns late. The enable path takes the distance instead, and setup
# repair below sees it. The clock-mux gates move with their tree roots later.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
    continue
  }
  set sinks [clock_sinks [[output_of $inst] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  incr moved_gates
}
puts "place: $moved_gates clock gates moved to the centre of their registers"

# Repair drive, slew and fan-out
# Case analysis holds scan_en constant in the functional modes, and repair skips such nets
# unless told.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Keep the clock muxes as the RTL sizes them
# Their cells are chosen so that both clock edges see about the same delay, which resizing
# would undo. The port buffers come first, since clk_cfg_out would get none behind a held cell.
set_dont_touch [get_cells $clock_path_cells]
repair_design -case_ports

# Legalize
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Connect the supplies of the cells added since the grid
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
