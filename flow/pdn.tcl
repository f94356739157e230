# Power grid

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Widen the keep-out's TopMetal1 obstruction while the grid is built
# The grid stops its straps 1.5 um short of an obstruction, under the layer's spacing, and the
# router flags those ends. The straps are built against an obstruction one spacing wider, which
# is then put back to the keep-out's own box.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set strap_spacing [$strap_layer getSpacing]
set keepout_obstruction NULL
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $strap_layer} {
    set keepout_obstruction $obstruction
  }
}
if {$keepout_obstruction eq "NULL"} {
  error "pdn: no TopMetal1 obstruction over the keep-out"
}
set keepout_box [$keepout_obstruction getBBox]
set keepout_corners [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]
odb::dbObstruction_destroy $keepout_obstruction
lassign $keepout_corners x0 y0 x1 y1
set wide_obstruction [odb::dbObstruction_create $block $strap_layer \
  [expr {$x0 - $strap_spacing}] [expr {$y0 - $strap_spacing}] [expr {$x1 + $strap_spacing}] [expr {$y1 + $strap_spacing}]]

# Build the cell grid
# The rails join the TopMetal1 straps through via stacks. Metal5 carries no straps over the
# cells, because upright straps on that horizontal layer cut every Metal5 track at each
# strap and leave Metal3 as the only horizontal signal layer there.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Build the SRAM grids
# Horizontal Metal5 stripes cross the upright Metal4 supply pins and join the TopMetal1 straps above.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -existing
define_pdn_grid -macro -name sram -cells "${sram_1p} ${sram_2p}" -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Put back the keep-out's own obstruction
odb::dbObstruction_destroy $wide_obstruction
odb::dbObstruction_create $block $strap_layer {*}$keepout_corners
puts [format "pdn: TopMetal1 straps kept %.2f um further from the keep-out" \
  [expr {double($strap_spacing) / [$block getDbUnitsPerMicron]}]]

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
