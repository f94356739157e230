# Abstract and netlist

source [file dirname [info script]]/../settings.tcl
read_kit
read_db $build_dir/final.odb
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Locate the keep-out as the floorplan placed it
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {$core_x1 - $keepout_east_offset - $keepout_size / 2.0}]
set keepout_y0 [expr {$core_y0 + $keepout_height_share * ($core_y1 - $core_y0) - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
puts [format "views: keep-out %.2f %.2f %.2f %.2f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Open the keep-out in the abstract
# The floorplan obstructs every layer there to keep the router out. The chip places its
# monitor in the hole, so these obstructions are dropped before the abstract is written.
# The database on disk keeps them.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {abs($x0 - $keepout_x0) < 0.01 && abs($y0 - $keepout_y0) < 0.01
      && abs($x1 - $keepout_x1) < 0.01 && abs($y1 - $keepout_y1) < 0.01} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "views: $removed keep-out obstructions left out of the abstract"
if {$removed == 0} {
  error "views: no obstruction matches the keep-out"
}

# Write the abstract
set lef_file $views_dir/obv.lef
write_abstract_lef $lef_file

# Check that no pin or obstruction of the abstract enters the keep-out
set channel [open $lef_file]
set layer ""
set inside {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$x1 > $keepout_x0 && $x0 < $keepout_x1 && $y1 > $keepout_y0 && $y0 < $keepout_y1} {
      dict incr inside $layer
    }
  }
}
close $channel
if {[dict size $inside]} {
  error "views: the abstract has shapes in the keep-out: $inside"
}
puts "views: keep-out open on every layer of the abstract"

# Write the netlist without supplies or fill
write_verilog -remove_cells $fill_cells $views_dir/obv.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/obv_pg.v
